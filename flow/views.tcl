# Hand-off views of a routed layout: abstract, netlists, pin order and scan chains

read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]
set out $::env(VIEWS_OUT)
set raw $::env(VIEWS_RAW)
set header $::env(VIEWS_HEADER)
proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# abstract
# Every layer in use is closed over the whole tile here. The keep-out and the
# supply pins are put right afterwards from the tables below.
write_abstract_lef -bloat_occupied_layers $raw/abstract.lef

set table [open $raw/outline.tsv w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $table [join [list die - [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] "\t"]
puts $table [join [list core - [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] "\t"]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $table [join [list obstruction [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] "\t"]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $table [join [list blockage - [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] "\t"]
}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $table [join [list $net [[$box getTechLayer] getName] \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] "\t"]
            }
        }
    }
}
close $table

# netlists
# The physical netlist keeps fill, taps and decaps with the supply connections,
# for layout checks at the top. The other one is for simulation and timing.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]] ||
            [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_physical.v

# pin order
# North and south pins are listed west to east, west and east pins north to
# south, as in the floorplan's pin order.
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMax] == $die_y1} {
                lappend pins [list north 0 $x [$bterm getName] $box]
            } elseif {[$box yMin] == 0} {
                lappend pins [list south 1 $x [$bterm getName] $box]
            } elseif {[$box xMin] == 0} {
                lappend pins [list west 2 [expr {-$y}] [$bterm getName] $box]
            } elseif {[$box xMax] == $die_x1} {
                lappend pins [list east 3 [expr {-$y}] [$bterm getName] $box]
            } else {
                error "pin [$bterm getName] is not on an edge of the die"
            }
        }
    }
}
set table [open $out/${top}_pins.csv w]
puts $table "# $header"
puts $table "edge,order,port,layer,x_um,y_um"
set edge ""
foreach pin [lsort -index 1 -integer [lsort -index 2 -integer $pins]] {
    lassign $pin name - - port box
    if {$name ne $edge} {
        set edge $name
        set order 0
    }
    incr order
    puts $table [join [list $edge $order $port [[$box getTechLayer] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] ,]
}
close $table

# scan chains
# Each chain is traced back from its scan_out port, through the flops' SI pins
# and the buffers and inverters that repair put in, to its scan_in port. The
# scan flop has only an inverted output, so every flop inverts as well.
proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    error "scan net [$net getName] has no driver"
}

set stitched [split [string trim [read [set handle [open $::env(VIEWS_CHAINS)]]]] "\n"]
close $handle
set chains {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    set inversions 0
    while {1} {
        lassign [chain_driver $net] kind driver
        if {$kind eq "port"} {
            if {[$driver getName] ne "scan_in\[$index\]"} {
                error "chain $index starts at [$driver getName]"
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
            set flops [linsert $flops 0 [$inst getName]]
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            incr inversions [string match *INV $kind]
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            set net [[lindex $inputs 0] getNet]
        } else {
            error "chain $index passes through [$inst getName] ($master)"
        }
    }
    set expected [regexp -all -inline {\S+} [lindex $stitched $index]]
    for {set position 0} {$position < max([llength $flops], [llength $expected])} {incr position} {
        if {[lindex $flops $position] ne [lindex $expected $position]} {
            error "chain $index holds [lindex $flops $position] at $position, where the stitched order has [lindex $expected $position]"
        }
    }
    lappend chains [list $index [llength $flops] [expr {$inversions % 2 ? "yes" : "no"}] $flops]
}
if {[llength $chains] != [llength $stitched]} {
    error "[llength $chains] chains traced, [llength $stitched] stitched"
}

set table [open $out/${top}_scan.txt w]
puts $table "# $header"
puts $table "# chain scan_in scan_out length inverting, then its flops from scan_in to scan_out"
foreach chain $chains {
    lassign $chain index length inverting flops
    puts $table "chain $index scan_in\[$index\] scan_out\[$index\] $length $inverting"
    foreach flop $flops {
        puts $table "  [string map {\\ {}} $flop]"
    }
}
close $table
