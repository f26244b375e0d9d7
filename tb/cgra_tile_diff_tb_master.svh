// Block-transfer and AXI4-Lite masters of the differential testbench

  // The masters follow the reference's outputs. The grade's are the same or the run has stopped.
  clocking core_mon @(posedge clk);
    default input #1step;
    input rst_n, bt_wr_valid, bt_rd_req_valid, bt_rd_rsp_ready;
    input ref_done, ref_irq, ref_bt_wr_ready, ref_bt_rd_req_ready, ref_bt_rd_rsp_valid;
    input ref_s_axi_awready, ref_s_axi_wready, ref_s_axi_arready;
  endclocking

  clocking axi_mon @(posedge soc_aclk);
    default input #1step;
    input s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready;
    input ref_s_axi_awready, ref_s_axi_wready, ref_s_axi_arready;
    input ref_s_axi_bvalid, ref_s_axi_bresp, ref_s_axi_rvalid, ref_s_axi_rdata, ref_s_axi_rresp;
  endclocking

  longint unsigned core_edges = 0;
  int unsigned axi_edges = 0;

  always @(core_mon) core_edges++;
  always @(axi_mon) axi_edges++;

  // ready patterns of the sending channels
  ready_mode_t bt_rsp_mode = READY_ALWAYS;
  ready_mode_t axi_resp_mode = READY_ALWAYS;
  bit rsp_level = 1'b0;
  int rsp_left = 0;
  bit resp_level = 1'b0;
  int resp_left = 0;

  function automatic bit ready_pattern(ready_mode_t mode, inout bit level, inout int left);
    case (mode)
      READY_ALWAYS: level = 1'b1;
      READY_TOGGLE: level = !level;
      READY_RANDOM: level = 1'($urandom);
      default: begin
        if (left > 0) begin
          left--;
        end else begin
          level = !level;
          left = level ? $urandom_range(3, 0) : $urandom_range(24, 4);
        end
      end
    endcase
    return level;
  endfunction

  // Read requests and responses are only counted; the port comparison checks the data.
  longint unsigned bt_requests = 0;
  longint unsigned bt_responses = 0;

  always @(core_mon) begin
    if (core_mon.ref_bt_rd_rsp_valid && core_mon.bt_rd_rsp_ready) bt_responses++;
    drive.bt_rd_rsp_ready = ready_pattern(bt_rsp_mode, rsp_level, rsp_left);
  end

  // set while rst_n is held, so that handshakes in flight are given up
  bit core_abort = 1'b0;

  class diff_base;

    task core_step();
      longint unsigned seen = core_edges;

      wait (core_edges != seen);
    endtask

    task core_steps(input int count);
      for (int n = 0; n < count; n++) core_step();
    endtask

    task axi_step();
      int unsigned seen = axi_edges;

      wait (axi_edges != seen);
    endtask

  endclass

  class diff_master extends diff_base;

    // block-transfer write
    task bt_write(input logic [15:0] addr, input logic [63:0] data);
      bit ok = 1'b0;

      drive.bt_wr_addr = addr;
      drive.bt_wr_data = data;
      drive.bt_wr_valid = 1'b1;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !core_abort; n++) begin
        core_step();
        ok = core_mon.bt_wr_valid && core_mon.ref_bt_wr_ready;
      end
      drive.bt_wr_valid = 1'b0;
      drive.bt_wr_addr = 16'($urandom);
      drive.bt_wr_data = {$urandom, $urandom};
      if (!ok && !core_abort) fail($sformatf("block-transfer write of 0x%04h was never accepted", addr));
    endtask

    task bt_request(input logic [15:0] addr);
      bit ok = 1'b0;

      drive.bt_rd_req_addr = addr;
      drive.bt_rd_req_valid = 1'b1;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !core_abort; n++) begin
        core_step();
        ok = core_mon.bt_rd_req_valid && core_mon.ref_bt_rd_req_ready;
      end
      drive.bt_rd_req_valid = 1'b0;
      drive.bt_rd_req_addr = 16'($urandom);
      if (ok) bt_requests++;
      if (!ok && !core_abort) fail($sformatf("block-transfer read request of 0x%04h was never accepted", addr));
    endtask

    task bt_drain();
      for (int n = 0; n < HANDSHAKE_LIMIT && bt_responses < bt_requests; n++) core_step();
      if (bt_responses < bt_requests) fail("block-transfer read responses are missing");
    endtask

    // every address of a list, back to back, and every response taken
    task bt_read_list(input logic [15:0] addrs[$]);
      foreach (addrs[i]) bt_request(addrs[i]);
      bt_drain();
    endtask

    // AXI4-Lite channels
    task axi_aw(input logic [11:0] addr);
      bit ok = 1'b0;

      drive.s_axi_awaddr = addr;
      drive.s_axi_awvalid = 1'b1;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok; n++) begin
        axi_step();
        ok = axi_mon.s_axi_awvalid && axi_mon.ref_s_axi_awready;
      end
      drive.s_axi_awvalid = 1'b0;
      drive.s_axi_awaddr = 12'($urandom);
      if (!ok) fail("AW was never accepted");
    endtask

    task axi_w(input logic [31:0] data, input logic [3:0] strb);
      bit ok = 1'b0;

      drive.s_axi_wdata = data;
      drive.s_axi_wstrb = strb;
      drive.s_axi_wvalid = 1'b1;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok; n++) begin
        axi_step();
        ok = axi_mon.s_axi_wvalid && axi_mon.ref_s_axi_wready;
      end
      drive.s_axi_wvalid = 1'b0;
      drive.s_axi_wdata = $urandom;
      drive.s_axi_wstrb = 4'($urandom);
      if (!ok) fail("W was never accepted");
    endtask

    task axi_b();
      bit ok = 1'b0;

      for (int n = 0; n < HANDSHAKE_LIMIT && !ok; n++) begin
        drive.s_axi_bready = ready_pattern(axi_resp_mode, resp_level, resp_left);
        axi_step();
        ok = axi_mon.ref_s_axi_bvalid && axi_mon.s_axi_bready;
      end
      drive.s_axi_bready = 1'b0;
      if (!ok) fail("no write response");
    endtask

    task axi_r(output logic [31:0] data);
      bit ok = 1'b0;

      data = 'x;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok; n++) begin
        drive.s_axi_rready = ready_pattern(axi_resp_mode, resp_level, resp_left);
        axi_step();
        if (axi_mon.ref_s_axi_rvalid && axi_mon.s_axi_rready) begin
          ok = 1'b1;
          data = axi_mon.ref_s_axi_rdata;
        end
      end
      drive.s_axi_rready = 1'b0;
      if (!ok) fail("no read response");
    endtask

    // AW and W in either order or together
    task axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
      axi_step();
      case ($urandom_range(2, 0))
        0: begin
          axi_aw(addr);
          axi_w(data, strb);
        end
        1: begin
          axi_w(data, strb);
          axi_aw(addr);
        end
        default: begin
          fork
            axi_aw(addr);
            axi_w(data, strb);
          join
        end
      endcase
      axi_b();
    endtask

    task axi_read(input logic [11:0] addr, output logic [31:0] data);
      bit ok = 1'b0;

      axi_step();
      drive.s_axi_araddr = addr;
      drive.s_axi_arvalid = 1'b1;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok; n++) begin
        axi_step();
        ok = axi_mon.s_axi_arvalid && axi_mon.ref_s_axi_arready;
      end
      drive.s_axi_arvalid = 1'b0;
      drive.s_axi_araddr = 12'($urandom);
      data = 'x;
      if (!ok)
        fail("AR was never accepted");
      else
        axi_r(data);
    endtask

    // reset at power-on, and wait for every ready
    task power_on_reset();
      drive.rst_n = 1'b0;
      drive.s_axi_aresetn = 1'b0;
      core_steps(16);
      drive.rst_n = 1'b1;
      axi_step();
      drive.s_axi_aresetn = 1'b1;
      wait_readies("the power-on reset");
    endtask

    task wait_readies(input string after);
      bit up = 1'b0;

      for (int n = 0; n < 60 && !up; n++) begin
        core_step();
        up = core_mon.ref_s_axi_awready && core_mon.ref_s_axi_wready && core_mon.ref_s_axi_arready &&
             core_mon.ref_bt_wr_ready && core_mon.ref_bt_rd_req_ready;
      end
      if (!up) fail({"the readies did not rise after ", after});
    endtask

    task wait_done(input int limit, input string what);
      int n = 0;

      while (!core_mon.ref_done && n < limit) begin
        core_step();
        n++;
      end
      if (!core_mon.ref_done) fail($sformatf("%s: no done within %0d cycles", what, limit));
    endtask

  endclass
