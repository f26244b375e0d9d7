# Metal-fix revision: spare cells rewired on the second revision's routed layout
#
# No cell is added, moved or resized. The pins of the plan's spares and registers
# move to their new nets, and only the nets that gain or lose a pin are routed
# again, on M2 to M5, while every other wire stays as it is.

source flow/read_corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)
use_extraction_rules $::env(RCX_RULES)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# edits
# A spare is dont_touch until it serves. Its output nets are new.
set touched [dict create]
proc mfix_connect {instance pin net_name} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "no instance $instance"
    }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $instance/$pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::touched $net_name 1
}

global_route -start_incremental
source $::env(MFIX_EDITS)

# routes of the touched nets
set names [lsort [dict keys $touched]]
set expected [lsort [split [string trim [read [open $::env(MFIX_TOUCHED)]]] "\n"]]
if {$names ne $expected} {
    error "the edits touched [llength $names] nets, the plan lists [llength $expected]"
}
foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(MFIX_TOP_LAYER) [get_nets $name]
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# The router also moves wires of other nets to make way, and can put vias to M6 on
# them, so the touched nets are routed first and give way last.
route_change_first $out/drc.rpt $::env(ROUTE_TIME_LIMIT) $names

# The router's mending may move wires of other nets, so it runs only on markers.
if {[file size $out/drc.rpt] > 0} {
    puts "router violations after mending: [mend_route]"
}
puts "nets routed again: [llength $names]"

check_placement -verbose
check_antennas
write_db $out/route.odb
write_def $out/route.def
