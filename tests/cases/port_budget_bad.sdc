# Block-transfer budget with two faults: the read data keep the base's 445 ps, and bt_wr_ready has no output delay

create_clock -name clk -period 1111 [get_ports clk]
set bt_inputs [get_ports {bt_wr_valid bt_wr_addr bt_wr_data bt_rd_req_valid bt_rd_req_addr bt_rd_rsp_ready}]
set_input_delay -clock clk -max 578 $bt_inputs
set_input_delay -clock clk -min 0 $bt_inputs
set_output_delay -clock clk -max 578 [get_ports {bt_rd_req_ready bt_rd_rsp_valid}]
set_output_delay -clock clk -max 445 [get_ports bt_rd_rsp_data]
set_output_delay -clock clk -min 0 [get_ports {bt_wr_ready bt_rd_req_ready bt_rd_rsp_valid bt_rd_rsp_data}]
