# Placement repair and legalisation, then timing at the slow corner

source flow/read_views.tcl
read_db $::env(STAGE_IN)
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)

set out $::env(STAGE_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# port buffers
# The last flop of a chain drives its scan output and functional logic from one
# net, so every output gets a buffer of its own.
buffer_ports -outputs

# input buffers
# Sign-off wants a buffer between every port and its logic. The ready inputs of
# the sending channels drive their enables through gates, with no register, so
# one that has no repeater from synthesis gets a buffer here, under dont_touch so
# that the repair cannot take it out again.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set gates [lmap iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        expr {[$master isSequential] || [regexp {^(BUF|INV|HB)} [$master getName]] ? [continue] : $iterm}
    }]
    if {[llength $gates] == 0} {
        continue
    }
    set name input_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_name $name -net_name $name
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
        puts "input buffer: [$bterm getName] by [[$iterm getInst] getName]"
    }
}

# electrical repair
estimate_parasitics -placement
repair_limits

# setup repair
repair_timing -setup

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# supply
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/grid_$net.rpt
}

# routability
set routable [report_routability $out/congestion.rpt]
puts "routability: [expr {$routable ? {clean} : {congested}}]"

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/wns.rpt
report_tns -digits 1 > $out/tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_failing $out/failing.tsv
report_design_area > $out/area.rpt

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
