# Spare-cell groups, placed on the legal snapshot of global placement
#
# The groups stand FIRM from here on, so that legalisation moves the logic around
# them and later stages leave them where the array put them. Every input of a
# group is tied to its own TIELO cell and every output stays open. The gates and
# the tie cell get dont_touch here; the flops get it after the clock tree, since
# the tree builder stops on a dont_touch flop.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_dir $::env(STAGE_DIR)/spares
file mkdir $spare_dir
proc um {value} {
    return [format %.4f [expr {double($value) / $::spare_dbu}]]
}

# floor
set handle [open $spare_dir/rows.tsv w]
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    puts $handle [join [list [$row getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        [$row getOrient]] "\t"]
}
close $handle

# Macros count with their halos, and the read-channel strip is left to the ECO.
set handle [open $spare_dir/obstacles.tsv w]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [expr {round($::env(MACRO_HALO) * $spare_dbu)}]
        puts $handle [join [list macro [um [expr {[$box xMin] - $halo}]] [um [expr {[$box yMin] - $halo}]] \
            [um [expr {[$box xMax] + $halo}]] [um [expr {[$box yMax] + $halo}]]] "\t"]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        puts $handle [join [list fixed [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    puts $handle [join [list blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
}
foreach box [[$spare_block findRegion rdp_region] getBoundaries] {
    puts $handle [join [list region [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
}
close $handle

# logic cells, whose reach the array must cover
set handle [open $spare_dir/cells.tsv w]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    puts $handle "[um [expr {([$box xMin] + [$box xMax]) / 2}]]\t[um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
close $handle

set handle [open $spare_dir/widths.tsv w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts $handle "[$master getName]\t[um [$master getWidth]]"
    }
}
close $handle

# plan
set core [$spare_block getCoreArea]
set site [[lindex [$spare_block getRows] 0] getSite]
exec python3 flow/spares.py --rows $spare_dir/rows.tsv --obstacles $spare_dir/obstacles.tsv \
    --avoid $::env(SPARES_AVOID) --cells $spare_dir/cells.tsv --widths $spare_dir/widths.tsv \
    --core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] --site [um [$site getWidth]] \
    --report $spare_dir/report.tsv > $spare_dir/plan.tsv 2>@stderr

# cells
set spare_gates {}
set spare_flops {}
set handle [open $spare_dir/plan.tsv]
while {[gets $handle line] >= 0} {
    lassign $line group name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name for the spare groups"
    }
    set inst [odb::dbInst_create $spare_block $master ${group}_$name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}]
    $inst setPlacementStatus FIRM
    if {$name eq "tie"} {
        set tie [odb::dbNet_create $spare_block ${group}_low]
        [$inst findITerm L] connect $tie
        lappend spare_gates $inst
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie
        }
    }
    if {[$master isSequential]} {
        lappend spare_flops $inst
    } else {
        lappend spare_gates $inst
    }
}
close $handle
global_connect

foreach inst $spare_gates {
    $inst setDoNotTouch 1
}
foreach net [$spare_block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare cells: [llength $spare_gates] gates and tie cells, [llength $spare_flops] flops"
puts [string trim [read [set handle [open $spare_dir/report.tsv]]]]
close $handle
