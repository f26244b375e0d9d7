// AXI4-Lite master on the SoC's clock

  clocking axi_mon @(posedge soc_aclk);
    default input #1step;
    input s_axi_aresetn;
    input s_axi_awvalid, s_axi_awready;
    input s_axi_wvalid, s_axi_wready;
    input s_axi_bvalid, s_axi_bready, s_axi_bresp;
    input s_axi_arvalid, s_axi_arready;
    input s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp;
  endclocking

  typedef enum {AW_WITH_W, AW_FIRST, W_FIRST} write_order_t;

  ready_mode_t axi_b_mode = READY_ALWAYS;
  ready_mode_t axi_r_mode = READY_ALWAYS;
  bit b_level = 1'b0;
  bit r_level = 1'b0;
  int b_left = 0;
  int r_left = 0;

  // set while the bench holds s_axi_aresetn, so that every transfer in flight is given up
  bit axi_abort = 1'b0;

  // time of the last handshake of each request channel
  realtime aw_taken_at = 0.0;
  realtime w_taken_at = 0.0;
  realtime ar_taken_at = 0.0;

  // response channel checks
  int aresetn_low_edges = 0;
  int aresetn_high_edges = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] b_held_resp = '0;
  logic [33:0] r_held_beat = '0;

  always @(axi_mon) begin
    aresetn_low_edges = axi_mon.s_axi_aresetn ? 0 : aresetn_low_edges + 1;
    aresetn_high_edges = axi_mon.s_axi_aresetn ? aresetn_high_edges + 1 : 0;

    // A response may be dropped until both register stages of s_axi_aresetn have let go.
    if (aresetn_high_edges > 4 && b_held && !(axi_mon.s_axi_bvalid && axi_mon.s_axi_bresp === b_held_resp))
      fail("B valid or response changed while s_axi_bready was low");
    if (aresetn_high_edges > 4 && r_held &&
        !(axi_mon.s_axi_rvalid && {axi_mon.s_axi_rresp, axi_mon.s_axi_rdata} === r_held_beat))
      fail("R valid or data changed while s_axi_rready was low");

    // The first low sample of s_axi_aresetn counts as 1. The readies are registered low at the next SoC edge, and
    // B and R valid are dropped two edges after that.
    if (controls_armed && aresetn_low_edges >= 3 &&
        (axi_mon.s_axi_awready || axi_mon.s_axi_wready || axi_mon.s_axi_arready))
      fail($sformatf("AXI4-Lite readies %b%b%b high while s_axi_aresetn is asserted", axi_mon.s_axi_awready,
                     axi_mon.s_axi_wready, axi_mon.s_axi_arready));
    if (controls_armed && aresetn_low_edges >= 5 && (axi_mon.s_axi_bvalid || axi_mon.s_axi_rvalid))
      fail($sformatf("AXI4-Lite response valids %b%b high while s_axi_aresetn is asserted", axi_mon.s_axi_bvalid,
                     axi_mon.s_axi_rvalid));

    b_held = axi_mon.s_axi_bvalid && !axi_mon.s_axi_bready;
    b_held_resp = axi_mon.s_axi_bresp;
    r_held = axi_mon.s_axi_rvalid && !axi_mon.s_axi_rready;
    r_held_beat = {axi_mon.s_axi_rresp, axi_mon.s_axi_rdata};
  end

  class axi_master extends bench_base;

    function string reg_name(logic [11:0] addr);
      case (addr)
        REG_CTRL: return "CTRL";
        REG_STATUS: return "STATUS";
        REG_ENTRY: return "ENTRY";
        REG_IRQ_EN: return "IRQ_EN";
        REG_CYCLES: return "CYCLES";
        REG_OPS: return "OPS";
        REG_STALLS: return "STALLS";
        REG_PC: return "PC";
        REG_SCRATCH: return "SCRATCH";
        REG_ID: return "ID";
        default: return $sformatf("0x%03h", addr);
      endcase
    endfunction

    task axi_on_edge(string what);
      if (soc_aclk !== 1'b1 || $realtime != aclk_rise_time)
        fail({what, " started away from an edge of the SoC's clock"});
    endtask

    // channels
    task axi_aw(input logic [11:0] addr, output bit ok);
      axi_on_edge("AW");
      drive.s_axi_awaddr = addr;
      drive.s_axi_awvalid = 1'b1;
      ok = 1'b0;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !axi_abort; n++) begin
        axi_step();
        ok = axi_mon.s_axi_awvalid && axi_mon.s_axi_awready;
      end
      if (ok) aw_taken_at = $realtime;
      drive.s_axi_awvalid = 1'b0;
      drive.s_axi_awaddr = 12'($urandom);
      if (!ok && !axi_abort) fail($sformatf("AW of %s was never accepted", reg_name(addr)));
    endtask

    task axi_w(input logic [31:0] data, input logic [3:0] strb, output bit ok);
      axi_on_edge("W");
      drive.s_axi_wdata = data;
      drive.s_axi_wstrb = strb;
      drive.s_axi_wvalid = 1'b1;
      ok = 1'b0;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !axi_abort; n++) begin
        axi_step();
        ok = axi_mon.s_axi_wvalid && axi_mon.s_axi_wready;
      end
      if (ok) w_taken_at = $realtime;
      drive.s_axi_wvalid = 1'b0;
      drive.s_axi_wdata = $urandom;
      drive.s_axi_wstrb = 4'($urandom);
      if (!ok && !axi_abort) fail("W was never accepted");
    endtask

    task axi_b(output logic [1:0] resp, output bit ok);
      ok = 1'b0;
      resp = 2'bxx;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !axi_abort; n++) begin
        drive.s_axi_bready = ready_pattern(axi_b_mode, b_level, b_left);
        axi_step();
        if (axi_mon.s_axi_bvalid && axi_mon.s_axi_bready) begin
          ok = 1'b1;
          resp = axi_mon.s_axi_bresp;
        end
      end
      drive.s_axi_bready = 1'b0;
      if (!ok && !axi_abort) fail("no write response");
    endtask

    task axi_ar(input logic [11:0] addr, output bit ok);
      axi_on_edge("AR");
      drive.s_axi_araddr = addr;
      drive.s_axi_arvalid = 1'b1;
      ok = 1'b0;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !axi_abort; n++) begin
        axi_step();
        ok = axi_mon.s_axi_arvalid && axi_mon.s_axi_arready;
      end
      if (ok) ar_taken_at = $realtime;
      drive.s_axi_arvalid = 1'b0;
      drive.s_axi_araddr = 12'($urandom);
      if (!ok && !axi_abort) fail($sformatf("AR of %s was never accepted", reg_name(addr)));
    endtask

    task axi_r(output logic [31:0] data, output logic [1:0] resp, output bit ok);
      ok = 1'b0;
      resp = 2'bxx;
      data = 'x;
      for (int n = 0; n < HANDSHAKE_LIMIT && !ok && !axi_abort; n++) begin
        drive.s_axi_rready = ready_pattern(axi_r_mode, r_level, r_left);
        axi_step();
        if (axi_mon.s_axi_rvalid && axi_mon.s_axi_rready) begin
          ok = 1'b1;
          resp = axi_mon.s_axi_rresp;
          data = axi_mon.s_axi_rdata;
        end
      end
      drive.s_axi_rready = 1'b0;
      if (!ok && !axi_abort) fail("no read response");
    endtask

    // accesses
    task axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                   input write_order_t order, output logic [1:0] resp);
      bit aw_ok;
      bit w_ok;
      bit b_ok;

      resp = 2'bxx;
      case (order)
        AW_FIRST: begin
          axi_aw(addr, aw_ok);
          repeat ($urandom_range(3, 1)) axi_step();
          axi_w(data, strb, w_ok);
        end
        W_FIRST: begin
          axi_w(data, strb, w_ok);
          repeat ($urandom_range(3, 1)) axi_step();
          axi_aw(addr, aw_ok);
        end
        default: begin
          fork
            axi_aw(addr, aw_ok);
            axi_w(data, strb, w_ok);
          join
        end
      endcase
      if (aw_ok && w_ok) axi_b(resp, b_ok);
    endtask

    task axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
      bit ok;

      resp = 2'bxx;
      data = 'x;
      axi_ar(addr, ok);
      if (ok) axi_r(data, resp, ok);
    endtask

    function write_order_t any_order();
      return write_order_t'($urandom_range(2, 0));
    endfunction

    // checked accesses
    task write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                   input logic [1:0] expected = OKAY);
      logic [1:0] resp;

      axi_write(addr, data, strb, any_order(), resp);
      if (resp !== expected)
        fail($sformatf("write of %s answered %b, expected %b", reg_name(addr), resp, expected));
    endtask

    task read_reg(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
      logic [1:0] resp;

      axi_read(addr, data, resp);
      if (resp !== expected)
        fail($sformatf("read of %s answered %b, expected %b", reg_name(addr), resp, expected));
      else if (resp == SLVERR && data !== '0)
        fail($sformatf("read of %s with SLVERR returned 0x%08h, not 0", reg_name(addr), data));
    endtask

    task expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
      logic [31:0] data;

      read_reg(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", reg_name(addr), data, expected, mask));
    endtask

  endclass
