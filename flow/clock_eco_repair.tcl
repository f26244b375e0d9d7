# Timing repair after the clock ECO, at the slow and the fast corner

# The ECO's moved clocks change hold into the late group from outside it and setup
# near the split leaves, and its own session holds the typical corner alone, so the
# repair on extracted wires runs here as the route stage's last round does.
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

# repair on extracted wires
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
read_constraints $::env(SDC_FUNC)
repair_extracted $::env(RCX_RULES) $::env(ROUTE_HOLD_MARGIN) $::env(SLEW_MARGIN) 1 $::env(SETUP_MARGIN)
read_constraints $::env(SDC_FUNC)
puts "router violations: [mend_route]"

# row fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The reads after the stage take this extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/after.spef

check_antennas
write_db $out/clock_eco.odb
write_def $out/clock_eco.def
