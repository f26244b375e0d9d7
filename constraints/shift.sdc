# cgra_tile scan shift mode (ps, fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# scan clock
create_clock -name clk -period 10000 [get_ports clk]

# AXI4-Lite registers during shift
# The clock gate's test enable follows scan_en, so in shift the gate passes every
# edge and the AXI4-Lite registers shift at the full scan rate. A capture cycle,
# with scan_en low, passes every second edge, which times no tighter.
set axi_gate_out [get_pins -of_objects [get_cells *u_clk_rst*u_axi_gate*u_icg] -filter "direction == output"]
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 1 $axi_gate_out

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The memories have only a typical Liberty view, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# every port against the scan clock
# scan_en has no case analysis, so that both shift and capture paths are timed,
# and its own paths to the SE and test pins with the budget of every input.
set scan_outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 4000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
