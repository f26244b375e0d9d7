# Floorplan: outline, macros, keep-out, read-channel region, taps, grid and pins

source flow/read_views.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
source flow/read_constraints.tcl

set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]

# macros
set macro_list [open $out/macros.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $macro_list [join [list [$inst getName] [$master getName] \
            [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]] "\t"]
    }
}
close $macro_list
exec python3 flow/macros.py $out/macros.tsv --core {*}$core_um --halo $::env(MACRO_HALO) \
    --keepout $::env(KEEPOUT_SIZE) --west-channel $::env(WEST_CHANNEL) --top-row $::env(TOP_ROW_PLAN) --top-row-align $::env(TOP_ROW_ALIGN) > $out/macros.tcl 2>@stderr
source $out/macros.tcl
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        $inst setHalo $halo $halo $halo $halo 0
    }
}

# keep-out
# Rows, cells, grid and signal wires all stay out of the north-east corner, which
# the chip reserves for its process and thermal monitor on every tile.
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keep_x0 [expr {[$core xMax] - $keepout}]
set keep_y0 [expr {[$core yMax] - $keepout}]
set keep_x1 [$core xMax]
set keep_y1 [$core yMax]
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach name $::env(KEEPOUT_LAYERS) {
    odb::dbObstruction_create $block [[$block getTech] findLayer $name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Rows stop one halo short of the keep-out, as beside a macro, so that the last
# rail still meets the straps that end at the obstruction.
set row_x1 [expr {$keep_x0 - $halo}]
set row_y0 [expr {$keep_y0 - $halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_y1 || [$box yMax] <= $row_y0 || [$box xMax] <= $row_x1} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($row_x1 - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

# rows beside macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# read-channel region
# The read port's registers sit where the revised pins will be, along the south
# half of the east edge, so that the later pin move touches no flop or clock net.
set region_width [expr {round($::env(RDP_REGION_WIDTH) * $dbu)}]
set region [odb::dbRegion_create $block rdp_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $region_width}] [$core yMin] [$core xMax] \
    [expr {([$core yMin] + [$core yMax]) / 2}]
set group [odb::dbGroup_create $region rdp_group]
set members 0
foreach inst [$block getInsts] {
    if {[string match {*u_bt.rdp_*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "no read-channel port registers (u_bt.rdp_*) found"
}
puts "read-channel region: $members registers"

# unit regions
# The placer closes a region to every cell outside its group, so each region is
# sized to its members at REGION_DENSITY and no larger. Registers and clock gates
# keep their names through synthesis, so they are the members, and the unnamed
# logic between them follows by its wires.
proc named_cells {block prefix} {
    set cells [lmap inst [$block getInsts] { expr {[string first $prefix [$inst getName]] == 0 ? $inst : [continue]} }]
    if {[llength $cells] == 0} {
        error "no cells start with $prefix"
    }
    return $cells
}

# Flops count as the scan twins that replace them after the floorplan.
proc region_area {cells dbu} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
            set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    expr {$area / $::env(REGION_DENSITY) * $dbu * $dbu}
}

proc add_region {block name box cells} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value)} }]
    set group [odb::dbGroup_create $region ${name}_group]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "$name: [llength $cells] cells in ([join [lmap value $box { format %.1f [expr {$value / 1000.0}] }] {, }]) um"
}

# An array unit's context macro drives its operand selects with no register in
# between, so the unit's registers stand in a strip along the macro's pin edge.
set columns 4
for {set row 1} {[$block findInst "g_row\\\[$row\\\].g_col\\\[0\\\].u_ctx.u_ram"] ne "NULL"} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set macro [[$block findInst "g_row\\\[$row\\\].g_col\\\[$column\\\].u_ctx.u_ram"] getBBox]
        set cells [named_cells $block "g_row\\\[$row\\\].g_col\\\[$column\\\].u_fu."]
        set bottom [expr {[$macro yMin] - $halo}]
        set top [expr {[$macro yMax] + $halo}]
        set west [expr {[$macro xMax] + $halo}]
        add_region $block unit_${row}_$column \
            [list $west $bottom [expr {$west + [region_area $cells $dbu] / ($top - $bottom)}] $top] $cells
    }
}

# central-file region
# A level may give the central file's registers a box (um) beside the top row's
# slots, which are its only readers and writers. The box must hold them at
# REGION_DENSITY, because the placer lets no other cell in.
if {[info exists ::env(CENTRAL_FILE_BOX)] && $::env(CENTRAL_FILE_BOX) ne ""} {
    set box [lmap value $::env(CENTRAL_FILE_BOX) { expr {$value * $dbu} }]
    set cells [named_cells $block "u_crf."]
    set needed [region_area $cells $dbu]
    set given [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    if {$given < $needed} {
        error "central-file box of [format %.0f [expr {$given / $dbu / $dbu}]] um2 is smaller than the [format %.0f [expr {$needed / $dbu / $dbu}]] um2 its registers need"
    }
    add_region $block central_file $box $cells
}

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# power grid
source flow/pdn.tcl

# pins
# They are placed after the grid, so that none lands on a track beside a strap of
# its own layer, where the router cannot keep the spacing.
set strap_list [open $out/straps.tsv w]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $strap_list [join [list [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] "\t"]
            }
        }
    }
}
close $strap_list
exec python3 flow/pins.py $::env(PIN_ORDER) --die $width $height --keepout $::env(KEEPOUT_SIZE) \
    --straps $out/straps.tsv > $out/pins.tcl 2>@stderr
source $out/pins.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
