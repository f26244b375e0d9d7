# Global placement, timing-driven, and the checks that CI holds it to

source flow/read_views.tcl
read_db $::env(STAGE_IN)
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set out $::env(STAGE_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# scan chains
source flow/stitch.tcl

# constraint gaps
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $out/check_setup.rpt
set gaps [string trim [read [set handle [open $out/check_setup.rpt]]]]
close $handle
if {$gaps ne ""} {
    error "constraint gaps after global placement:\n$gaps"
}

# spare cells
# They come after the gap check, since their flops have no clock on purpose.
source flow/spares.tcl

# legal snapshot
# The stage's layout is legalised, so that CI's floorplan check and sign-off's
# early run see cells on rows and clear of the keep-out.
detailed_placement

# timing
estimate_parasitics -placement
report_worst_slack -max > $out/wns.rpt
report_tns > $out/tns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/setup.rpt

# supply
# Cells are not yet on their rows, so the grid is checked by itself here and every
# cell's supply pins by their nets.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt
}
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {[llength $unpowered]} {
    error "supply pins off the grid: [llength $unpowered], such as [lrange $unpowered 0 4]"
}

write_db $out/gpl.odb
write_def $out/gpl.def
write_verilog $out/gpl.v

# netlist for the equivalence check
# The scan outputs and the spare cells exist only in the layout, so a copy without
# them is compared.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
set spare_nets [lmap net [[ord::get_db_block] getNets] { expr {[string match spare_*_low [$net getName]] ? $net : [continue]} }]
foreach net $spare_nets {
    $net setDoNotTouch 0
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $spare_nets {
    odb::dbNet_destroy $net
}
write_verilog $out/gpl_equiv.v

# shift-mode constraints
# They are read last, on top of the functional ones, only so that a query in them
# that matches nothing stops the run too.
read_constraints $::env(SDC_SHIFT)
