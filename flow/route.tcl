# Detailed route and row fill

source flow/read_corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
set_dont_use $::env(DONT_USE_CELLS)

set out $::env(STAGE_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# detailed route
# The kit's technology LEF has no antenna rules, so the router's antenna cure and
# check_antennas below have nothing to act on.
detailed_route -output_drc $out/drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# repair on extracted wires
# The constraints are read again on extracted wires, as for the global routes.
# The shift constraints are read over them for the chains' hold, and the last
# round runs on the functional ones again.
set extraction "-ext_model_file $::env(RCX_RULES)"
set design "-case_ports -slew_margin $::env(SLEW_MARGIN)"
extract_parasitics {*}$extraction
read_constraints $::env(SDC_FUNC)
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args $extraction -design_args $design
read_constraints $::env(SDC_SHIFT)
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args $extraction -skip_design
read_constraints $::env(SDC_FUNC)
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args $extraction -design_args $design
set violations [finish_route]
puts "router violations: $violations"

# row fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_antennas
write_db $out/route.odb
write_def $out/route.def
