# Steps of the layout flow that use the place-and-route tool's own commands and options

# extraction rules
# With -flow, the platform's setRC.tcl no longer overrides them, so estimates
# foretell extraction.
proc use_extraction_rules {rules} {
    set_extraction_rules_file -flow $rules
}

# clock tree
proc build_clock_tree {buffers max_skew max_slew} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew -max_slew $max_slew
}

# electrical repair
# -case_ports also takes in the nets of ports under case analysis.
proc repair_limits {args} {
    repair_design -case_ports {*}$args
}

# routability of a placement
# The global router runs on a copy, and a crowded place is written to the report.
proc report_routability {report} {
    check_routability -allow_congestion -report_file $report
}

# late paths, register by register
proc report_failing {report} {
    report_failing_paths -format tsv -file $report
}

# detailed route
proc route_in_detail {report time_limit} {
    detailed_route -output_drc $report -droute_time_limit $time_limit -verbose 1
}

# repair on extracted wires
# Each round repairs, routes again and extracts again, and is kept only where it
# gains. With limits 0 it repairs timing alone. The setup margin is aimed for on
# top of 0 ps of slack.
proc repair_extracted {rules hold_margin slew_margin limits {setup_margin 0}} {
    set design [list -design_args [list -case_ports -slew_margin $slew_margin]]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        {*}[expr {$limits ? $design : {-skip_design}}]
}

# last router markers
# The router mends what it can on the routed design and returns what is left.
proc mend_route {} {
    finish_route
}
