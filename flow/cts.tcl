# Clock tree for clk and clk_axi, then setup and hold repair at both corners

source flow/read_corners.tcl
read_db $::env(STAGE_IN)
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
set_dont_use $::env(DONT_USE_CELLS)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at about 51 ohm/um, nearly three times what M5
# has, and the builder then adds levels that the routed tree does not need.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# memories off the tree
# Left on, the builder gives the 18 SRAMs a tree of their own that reaches them
# well before the flops. Their clock pins are hung on the register tree instead.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            error "[$inst getName] has no clock on its clk pin"
        }
        lappend memory_pins $pin
        $pin disconnect
    }
}

# tree
estimate_parasitics -placement
build_clock_tree $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)

# register leaves of clk
# Only nets reached from the clk port through tree buffers count, so that no
# memory lands behind a clock gate.
set tree_masters $::env(CTS_BUFFERS)
set nets [list [[$block findBTerm clk] getNet]]
set leaves {}
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $tree_masters} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[string match SDF* $master]} {
            incr registers
        }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
    }
}
if {[llength $leaves] == 0} {
    error "no register leaves found on clk"
}

# memory leaves
# A memory's clock pin loads as much as fifty flops, which slows a shared leaf
# and every register on it. Each memory gets a leaf buffer of its own instead,
# fed from the net that feeds the nearest register leaf, so that it is clocked
# at the same depth as the flops around it.
set index 0
foreach pin $memory_pins {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "memory clock: [[$pin getInst] getName] by [$buffer getName] from [$feed getName]"
    incr index
}
global_connect
detailed_placement

# spare flops
# Their clock pins are tied low, so the tree passed them by, and they are now held
# like the spare gates.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# constraints behind the tree
# Port budgets follow the tree: sourced again with the tree built, the SDC times
# the ports against the registers' mean clock arrival.
# Their port loads take the estimates off the port nets, so these are made again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/skew_tree.rpt

# repair
source flow/repair.tcl
repair_modes -placement

# legalisation
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt
report_clock_latency -digits 1 > $out/latency.rpt
report_worst_slack -max -digits 1 > $out/wns.rpt
report_worst_slack -min -digits 1 > $out/hold_wns.rpt
report_tns -digits 1 > $out/tns.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > $out/hold_$corner.rpt
}
report_design_area > $out/area.rpt

write_db $out/cts.odb
write_def $out/cts.def
