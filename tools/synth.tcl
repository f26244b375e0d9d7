# Synthesis of cgra_tile for the slow corner, run as: gatesyn tools/synth.tcl
# Settings come from the environment, as tools/tools.mk exports them.

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}

# cell choice
# Flops without a scan twin (DFFHQx4, DFFLQx4, the asynchronous one) are barred,
# so that every register can be swapped for a scan flop after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers as written
# Equal and constant registers stay, and none stores its complement, so that the
# sign-off register checks and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set options {}
foreach param $::env(DESIGN_PARAMS) {
    lappend options -parameter $param
}
foreach define $::env(RTL_DEFINES) {
    lappend options -define $define
}
foreach folder $::env(RTL_INCLUDES) {
    lappend options -include $folder
}
read_rtl -top $top {*}$options $::env(RTL_FILES)
link_design $top

# clock gates
# Every instantiated ICG stays, also where its enable looks constant to synthesis.
set gates [get_cells -quiet *u_icg]
if {[llength $gates] == 0} {
    error "no clock gate instances found"
}
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist $out/cgra_tile.v
