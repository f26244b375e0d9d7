# Second revision: the read channel's pins move to the east edge on the base's routed database

source flow/read_corners.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
use_extraction_rules $::env(RCX_RULES)
set_dont_use $::env(DONT_USE_CELLS)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# supply wires for the pin tracks
set strap_list [open $out/straps.tsv w]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $strap_list [join [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
                    [um [$box xMax]] [um [$box yMax]]] "\t"]
            }
        }
    }
}
close $strap_list

# new pin places
# The pin placement of the floorplan runs on the revision's order. Only the
# ports whose edge changes take their new places, and the others keep theirs.
exec python3 flow/pins.py $::env(PIN_ORDER_ECO) --die $::env(DIE_WIDTH) $::env(DIE_HEIGHT) \
    --keepout $::env(KEEPOUT_SIZE) --straps $out/straps.tsv > $out/pins.tcl 2>@stderr
set moved [exec python3 flow/eco/plan.py moves $::env(PIN_ORDER) $::env(PIN_ORDER_ECO) 2>@stderr]
if {[llength $moved] == 0} {
    error "the two pin orders move no port"
}

# paths between the moved pins and their registers
# Inputs are followed forward through single buffers and inverters to the cells
# they load, outputs backward to the cell that drives them, with each net's
# number of sinks, so that the plan can tell a dedicated repeater from a shared one.
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc pin_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc repeater_kind {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[llength $cell] == 0} {
        return ""
    }
    set cell [lindex $cell 0]
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    return ""
}

proc path_row {table port direction role iterm kind} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set in_net [expr {$role eq "load" ? [$iterm getNet] : [pin_net $inst in]}]
    set out_net [expr {$role eq "driver" ? [$iterm getNet] : [pin_net $inst out]}]
    puts $table [join [list $port $direction $role [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [um [expr {[$box xMax] - [$box xMin]}]] \
        [expr {$in_net eq "NULL" ? "" : [$in_net getName]}] [expr {$out_net eq "NULL" ? "" : [$out_net getName]}] \
        [expr {$out_net eq "NULL" ? 0 : [sinks $out_net]}] $kind] "\t"]
}

set table [open $out/paths.tsv w]
puts $table [join {port direction role instance pin master x y width input_net output_net sinks kind} "\t"]
foreach port $moved {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $port is not in the base or has no net"
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set ports 1
        while {1} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 1 && [llength [$net getBTerms]] == $ports} {
                set ports 0
                set kind [repeater_kind [[lindex $loads 0] getInst]]
                if {$kind ne ""} {
                    path_row $table $port input repeater [lindex $loads 0] $kind
                    set net [pin_net [[lindex $loads 0] getInst] out]
                    continue
                }
            }
            foreach iterm $loads {
                path_row $table $port input load $iterm [repeater_kind [$iterm getInst]]
            }
            break
        }
    } else {
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "net [$net getName] of port $port has no driver"
            }
            set kind [repeater_kind [$driver getInst]]
            if {$kind eq ""} {
                path_row $table $port output driver $driver ""
                break
            }
            path_row $table $port output repeater $driver $kind
            set net [pin_net [$driver getInst] in]
        }
    }
}
close $table

# plan
set region [lindex [[$block findRegion rdp_region] getBoundaries] 0]
puts [exec python3 flow/eco/plan.py edits $out/paths.tsv $out/pins.tcl --region [um [$region xMin]] [um [$region yMin]] \
    [um [$region xMax]] [um [$region yMax]] --die $::env(DIE_WIDTH) $::env(DIE_HEIGHT) --out $out 2>@stderr]

# edit commands
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc new_inst {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc connect_cell {inst input_net output_net} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [expr {[$mterm getIoType] eq "INPUT" ? $input_net : $output_net}]
        [$inst findITerm [$mterm getName]] connect $net
        touch $net
    }
}

proc eco_remove_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::touched [$net getName]
            odb::dbNet_destroy $net
        } else {
            touch $net
        }
    }
    odb::dbInst_destroy $inst
}

proc eco_add_cell {name master x y input_net output_net} {
    connect_cell [new_inst $name $master $x $y] [find_net $input_net] [find_net $output_net]
}

proc eco_move_pin {port args} {
    touch [[$::block findBTerm $port] getNet]
    place_pin -pin_name $port {*}$args
}

# A hold buffer goes between a register's data pin and the net that fed it. Its
# new net takes a name of its own, since a netlist cannot give a wire and a cell
# the same name.
proc eco_add_hold {name master x y register pin} {
    set inst [$::block findInst $register]
    if {$inst eq "NULL"} {
        error "no instance $register"
    }
    set iterm [$inst findITerm $pin]
    set feed [$iterm getNet]
    set net [odb::dbNet_create $::block ${name}_in]
    $iterm disconnect
    $iterm connect $net
    connect_cell [new_inst $name $master $x $y] $feed $net
}

# Threshold swaps keep the footprint and the pins, so the wires stay.
proc eco_swap_cell {name master_name} {
    set inst [$::block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    lappend ::swapped $name
}

# Every cell that stood before the ECO is locked while the new ones are
# legalised, so that only new cells move.
proc place_new_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc reroute_touched {} {
    foreach name [dict keys $::touched] {
        set wire [[find_net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# edits
remove_fillers
global_route -start_incremental
set added {}
set swapped {}
source $out/edits.tcl
global_connect
place_new_cells
reroute_touched
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# timing on the routes
# The constraints are read again on these wires, so that the ports are timed
# against the registers' mean clock arrival as the routes give it.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FUNC)
estimate_parasitics -global_routing

# repair of the read channel's paths
# Each round lists the paths from and to the moved ports that miss their target
# on the global routes, and the plan swaps the cells of late paths to SLVT and
# puts hold buffers before the registers of early ones. The targets leave room
# for the change from global routes to extracted wires.
set moved_ports [get_ports $moved]
proc write_paths {file} {
    set table [open $file w]
    puts $table [join {check slack endpoint instance pin master sequential x y} "\t"]
    foreach {check delay limit} [list setup max $::env(ECO_SETUP_LIST) hold min $::env(ECO_HOLD_LIST)] {
        foreach way {-from -to} {
            foreach path [find_timing_paths $way $::moved_ports -path_delay $delay -group_path_count 1000 \
                              -endpoint_path_count 1 -slack_max $limit] {
                set slack [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_port]} {
                        continue
                    }
                    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
                    set box [$inst getBBox]
                    puts $table [join [list $check [format %.1f $slack] $endpoint [$inst getName] \
                        [get_property $pin lib_pin_name] [[$inst getMaster] getName] [[$inst getMaster] isSequential] \
                        [um [$box xMin]] [um [$box yMin]]] "\t"]
                }
            }
        }
    }
    close $table
}

for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    write_paths $out/timing_$round.tsv
    set count [exec python3 flow/eco/plan.py repairs $out/timing_$round.tsv --round $round \
        --setup-target $::env(ECO_SETUP_TARGET) --hold-target $::env(ECO_HOLD_TARGET) --out $out 2>@stderr]
    puts "repair round $round: $count edits"
    if {$count == 0} {
        break
    }
    source $out/swaps_$round.tcl
    global_route -start_incremental
    set added {}
    set touched [dict create]
    source $out/holds_$round.tcl
    global_connect
    place_new_cells
    reroute_touched
    global_route -end_incremental
    estimate_parasitics -global_routing
}
write_paths $out/timing_left.tsv

# lists of the changes
set cell_list [open $out/cells.tsv w]
puts $cell_list [join {instance master x y} "\t"]
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        set box [$inst getBBox]
        puts $cell_list [join [list [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]]] "\t"]
    }
}
close $cell_list
set swap_list [open $out/swapped.txt w]
puts $swap_list [join $swapped "\n"]
close $swap_list

# reports
report_worst_slack -max -digits 1 > $out/wns.rpt
report_worst_slack -min -digits 1 > $out/hold_wns.rpt
report_tns -digits 1 > $out/tns.rpt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 > $out/hold_$corner.rpt
    foreach {name way} {from -from to -to} {
        foreach {check delay} {setup max hold min} {
            report_checks -path_delay $delay -scenes $corner $way $moved_ports -group_path_count 200 \
                -endpoint_path_count 1 -format end -digits 1 > $out/read_${name}_${check}_$corner.rpt
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/eco_grt.odb
