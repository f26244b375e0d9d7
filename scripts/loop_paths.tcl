# Paths of the top row's bypass loop at the slow corner, written as JSON for loop_paths.py

# slow corner alone
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(LOOP_DB)
set ::clock_tree_built 1
source flow/read_constraints.tcl

# wires
# A routed layout is timed on its SPEF. A global route has none, so its wires are
# estimated from the routes as the grt stage does.
if {$::env(LOOP_SPEF) ne ""} {
    read_spef $::env(LOOP_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(LAYOUT_HOOKS)
    use_extraction_rules $::env(RCX_RULES)
    estimate_parasitics -global_routing
}

set out $::env(LOOP_DIR)
file mkdir $out
report_worst_slack -max -digits 1 > $out/wns.rpt
report_tns -digits 1 > $out/tns.rpt

# loop ends
# Every path into an operand register passes the central file's read ports. The
# E-stage registers reach them through the ALU and the next-write bypass, the W
# registers through the write bypass.
set slots {0 1 2 3}
foreach slot $slots {
    set operands($slot) [get_pins "g_top\\\[$slot\\\].u_fu.op?\\\[*\\\]\$_DFFE_PP_/D"]
    set estage($slot) {}
    set wreg($slot) {}
    foreach cell [get_cells "g_top\\\[$slot\\\].u_fu.*"] {
        if {[string match {*.u_fu.w_*} [get_full_name $cell]]} {
            lappend wreg($slot) $cell
        } else {
            lappend estage($slot) $cell
        }
    }
    if {[llength $operands($slot)] != 64 || [llength $wreg($slot)] == 0 || [llength $estage($slot)] == 0} {
        error "slot $slot: [llength $operands($slot)] operand bits, [llength $estage($slot)] E-stage and\
            [llength $wreg($slot)] W cells"
    }
}
set all_operands [concat {*}[lmap slot $slots { set operands($slot) }]]
set all_sources [concat {*}[lmap slot $slots { concat $estage($slot) $wreg($slot) }]]

# worst endpoints
set count [expr {[info exists ::env(LOOP_COUNT)] ? $::env(LOOP_COUNT) : 20}]
report_checks -path_delay max -from $all_sources -to $all_operands -group_path_count $count \
    -endpoint_path_count 1 -format json > $out/worst.json

# slot to slot
foreach from $slots {
    foreach to $slots {
        report_checks -path_delay max -from $estage($from) -to $operands($to) -format json > $out/estage_${from}_$to.json
        report_checks -path_delay max -from $wreg($from) -to $operands($to) -format json > $out/w_${from}_$to.json
    }
}
