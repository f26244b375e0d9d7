# Second revision: detailed route of the touched nets and row fill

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
# Only the nets whose wires the edit stage removed have none, and the router
# loads every other wire as it stands.
route_in_detail $out/drc.rpt $::env(ROUTE_TIME_LIMIT)
set violations [mend_route]
puts "router violations: $violations"

# row fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_antennas
write_db $out/route.odb
write_def $out/route.def
