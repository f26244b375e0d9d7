# Final database, DEF and netlist, and timing on extracted wires

source flow/read_corners.tcl
read_db $::env(STAGE_IN)

set out $::env(STAGE_DIR)
set top $::env(DESIGN_TOP)

# Everything is written before extraction, which drops the router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# extraction
# The constraints are read behind it, as sign-off reads them, so that the ports
# are timed against the registers' mean clock arrival on extracted wires. Their
# port loads drop the port nets' parasitics, so the SPEF is read once more.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$top.spef
set ::clock_tree_built 1
source flow/read_constraints.tcl
read_spef $out/$top.spef

# reports
report_clock_latency -digits 1 > $out/latency.rpt
report_clock_skew -digits 1 > $out/skew.rpt
report_worst_slack -max -digits 1 > $out/wns.rpt
report_worst_slack -min -digits 1 > $out/hold_wns.rpt
report_tns -digits 1 > $out/tns.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > $out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
