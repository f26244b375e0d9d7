# Clock ECO on the routed database: leaves whose sinks miss the clock slew limit are split

# The typical corner leads here: sign-off's clock slew check of the 1 GHz grade's
# first route failed there alone (87.5 ps at a central-file flop, 60 ps allowed),
# on one leaf whose thirteen flops spread over 40 um.
define_corners typical
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat [string map {_SS_ _TT_} $::env(SYNTH_LIBS)] $::env(MACRO_LIBS)] {
    read_liberty -corner typical $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
use_extraction_rules $::env(RCX_RULES)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(CLOCK_ECO_SLEW)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The slews are read from a SPEF of the session's extraction, as the final stage
# reads them: on the extraction alone they came out near 9 ps.
proc late_sinks {target spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set pins [get_pins -hierarchical */CLK]
    if {[llength $pins] == 0} {
        error "clock ECO: no register clock pins found"
    }
    set late [dict create]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $target} {
            set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
            dict lappend late [$net getName] [list [get_full_name $pin] $slew]
        }
    }
    return $late
}

# clock slews on extracted wires
set late [late_sinks $target $out/before.spef]
set report [open $out/late_sinks.tsv w]
dict for {net pins} $late {
    foreach entry $pins {
        puts $report "$net\t[lindex $entry 0]\t[format %.1f [lindex $entry 1]]"
    }
}
close $report
puts "clock ECO: [dict size $late] leaves with sinks over $target ps at the typical corner"

# split leaves
# The sinks of each such leaf are cut in two along the longer side of their box.
# The far half gets a copy of the leaf buffer, fed from the leaf buffer's own
# input and standing at the middle of its half. The tree's depth stays as it was,
# so the insertion delays move by a few ps only. A leaf that is still late after
# its split is split again in the next round, up to CLOCK_ECO_ROUNDS rounds: a
# net that feeds both sinks and lower buffers can keep a late sink in either half.
proc split_leaves {leaves} {
    set touched {}
    set added {}
    foreach name $leaves {
        set net [$::block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set feed [[$driver findITerm A] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set xs [lmap sink $sinks { lindex $sink 1 }]
        set ys [lmap sink $sinks { lindex $sink 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sinks [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sinks] / 2}]

        set index $::eco_index
        set buffer [odb::dbInst_create $::block [$driver getMaster] clkbuf_eco_$index]
        set new_net [odb::dbNet_create $::block clknet_eco_$index]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $new_net
        foreach sink [lrange $sinks $half end] {
            [lindex $sink 0] connect $new_net
        }
        set group [lrange $sinks $half end]
        set x [expr {round(double([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]) / [llength $group])}]
        set y [expr {round(double([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]]) / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        puts "clock ECO: $name, [llength $sinks] sinks, [expr {[llength $sinks] - $half}] to [$buffer getName]"
        lappend touched $net $new_net $feed
        incr ::eco_index
    }
    return [list $touched $added]
}

# late registers
# The registers that CLOCK_ECO_LATE names are moved behind a copy of their leaf
# buffer, fed from the leaf's own net, so that their clock comes one buffer later,
# and this is done CLOCK_ECO_LATE_STEPS times.
# This is useful skew for a capture group whose setup is short and whose launch
# and hold have room, and the stage's reads before and after it judge it.
proc delay_registers {patterns} {
    set touched {}
    set added {}
    set groups [dict create]
    foreach pattern $patterns {
        set found 0
        foreach inst [$::block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
                set iterm [$inst findITerm CLK]
                dict lappend groups [[$iterm getNet] getName] $iterm
                incr found
            }
        }
        if {$found == 0} {
            error "clock ECO: no register matches $pattern"
        }
    }
    dict for {name iterms} $groups {
        set net [$::block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set index $::eco_index
        set buffer [odb::dbInst_create $::block [$driver getMaster] clkbuf_late_$index]
        set new_net [odb::dbNet_create $::block clknet_late_$index]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        set xs {}
        set ys {}
        foreach iterm $iterms {
            $iterm connect $new_net
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $buffer setLocation [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
            [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        puts "clock ECO: $name, [llength $iterms] registers behind [$buffer getName]"
        lappend touched $net $new_net
        incr ::eco_index
    }
    return [list $touched $added]
}

set eco_index 0
set leaves [expr {$::env(CLOCK_ECO_SPLIT) ? [dict keys $late] : {}}]
set late_registers $::env(CLOCK_ECO_LATE)
if {[llength $leaves] == 0} {
    puts "clock ECO: no leaf split"
}
for {set round 1} {[llength $leaves] > 0 || [llength $late_registers] > 0} {incr round} {
    if {$round > $::env(CLOCK_ECO_ROUNDS)} {
        error "clock ECO: sinks still over $target ps on $leaves after $::env(CLOCK_ECO_ROUNDS) rounds"
    }
    remove_fillers
    global_route -start_incremental
    lassign [split_leaves $leaves] touched added
    if {[llength $late_registers] > 0} {
        for {set step 0} {$step < $::env(CLOCK_ECO_LATE_STEPS)} {incr step} {
            lassign [delay_registers $late_registers] late_touched late_added
            lappend touched {*}$late_touched
            lappend added {*}$late_added
        }
        set late_registers {}
    }

    # Every other cell is locked while the new buffers are legalised, so that no
    # routed cell moves.
    global_connect
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    route_in_detail $out/drc.rpt $::env(ROUTE_TIME_LIMIT)
    puts "router violations: [mend_route]"

    # row fill
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    set leaves [dict keys [late_sinks $target $out/after.spef]]
    puts "clock ECO: round $round leaves [llength $leaves] leaves with sinks over $target ps"
}

# the slews again
set left [late_sinks $target $out/after.spef]
puts "clock ECO: [dict size $left] leaves left with sinks over $target ps"
if {[dict size $left] > 0} {
    error "clock ECO: sinks still over $target ps on [dict keys $left]"
}

check_antennas
write_db $out/split.odb
