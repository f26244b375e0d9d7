# cgra_tile functional mode (ps, fF)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core clock
create_clock -name clk -period 1111 [get_ports clk]

# divided AXI4-Lite clock
# The clock gate in clk_rst passes every second rising edge of clk, so clk_axi is
# declared on its output as a synchronous clock of half the rate.
set axi_gate_out [get_pins -of_objects [get_cells *u_clk_rst*u_axi_gate*u_icg] -filter "direction == output"]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $axi_gate_out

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

# block-transfer port
set core_outside [at_mean_arrival clk]
set bt_inputs [get_ports {bt_wr_valid bt_wr_addr bt_wr_data bt_rd_req_valid bt_rd_req_addr bt_rd_rsp_ready}]
set bt_outputs [get_ports {bt_wr_ready bt_rd_req_ready bt_rd_rsp_valid bt_rd_rsp_data}]
set_input_delay {*}$core_outside -max 445 $bt_inputs
set_input_delay {*}$core_outside -min 0 $bt_inputs
set_output_delay {*}$core_outside -max 445 $bt_outputs
set_output_delay {*}$core_outside -min 0 $bt_outputs

# status outputs
set_output_delay {*}$core_outside -max 390 [get_ports {done irq}]
set_output_delay {*}$core_outside -min 0 [get_ports {done irq}]

# reset, AXI4-Lite phase and scan pins
# scan_en has no case analysis, so that its paths to the scan flops' SE pins and
# the clock gates' test pins are timed at the core clock, as a capture needs them.
set core_inputs [get_ports {rst_n aclk_phase scan_en scan_in}]
set_input_delay {*}$core_outside -max 445 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 445 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]

# AXI4-Lite slave
set axi_outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb
                           s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready
                            s_axi_rvalid s_axi_rdata s_axi_rresp}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
