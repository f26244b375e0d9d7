# Global route, and repair on the routes' wires

source flow/read_corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
use_extraction_rules $::env(RCX_RULES)
set_dont_use $::env(DONT_USE_CELLS)

set out $::env(STAGE_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# global route
global_route -congestion_report_file $out/congestion.rpt -verbose

# timing on the routes
# The constraints are read again on these wires, so that the ports are timed
# against the registers' mean clock arrival as the routes give it.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FUNC)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/wns_routed.rpt
report_worst_slack -min -digits 1 > $out/hold_routed.rpt

# repair
source flow/repair.tcl
global_route -start_incremental

repair_limits -slew_margin $::env(SLEW_MARGIN)
read_constraints $::env(SDC_FUNC)
estimate_parasitics -global_routing
repair_modes -global_routing
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# reports
estimate_parasitics -global_routing
report_clock_latency -digits 1 > $out/latency.rpt
report_worst_slack -max -digits 1 > $out/wns.rpt
report_worst_slack -min -digits 1 > $out/hold_wns.rpt
report_tns -digits 1 > $out/tns.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > $out/hold_$corner.rpt
}
report_design_area > $out/area.rpt

write_db $out/grt.odb
write_def $out/grt.def
