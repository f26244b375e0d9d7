# Detailed route and row fill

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

# detailed route
# The kit's technology LEF has no antenna rules, so the router's antenna cure and
# check_antennas below have nothing to act on.
route_in_detail $out/drc.rpt $::env(ROUTE_TIME_LIMIT)

# repair on extracted wires
# The constraints are read again on extracted wires, as for the global routes.
# The shift constraints are read over them for the chains' hold. The last round
# runs on the functional ones again, so that the setup that the shift round's hold
# buffers cost is repaired at speed. The functional rounds keep SETUP_MARGIN in
# hand, since the repair otherwise stops at 0 ps and the last few ps then fall to
# chance. Every round aims hold at ROUTE_HOLD_MARGIN, above the 10 ps of the
# earlier stages: a scan link from one flop's QN straight into its neighbour's SI
# otherwise keeps whatever its clock-to-output gives (13.06 ps at FF in run 017).
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_constraints $::env(SDC_FUNC)
repair_extracted $::env(RCX_RULES) $::env(ROUTE_HOLD_MARGIN) $::env(SLEW_MARGIN) 1 $::env(SETUP_MARGIN)
read_constraints $::env(SDC_SHIFT)
repair_extracted $::env(RCX_RULES) $::env(ROUTE_HOLD_MARGIN) $::env(SLEW_MARGIN) 0
read_constraints $::env(SDC_FUNC)
repair_extracted $::env(RCX_RULES) $::env(ROUTE_HOLD_MARGIN) $::env(SLEW_MARGIN) 1 $::env(SETUP_MARGIN)
read_constraints $::env(SDC_FUNC)
set violations [mend_route]
puts "router violations: $violations"

# row fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_antennas
write_db $out/route.odb
write_def $out/route.def
