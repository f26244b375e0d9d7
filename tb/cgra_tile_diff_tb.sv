// Differential testbench: the 1 GHz grade against the released function, port by port
`timescale 1ns/1ps

module cgra_tile_diff_tb;

  localparam int ARRAY_ROWS = 2;
  localparam int UNITS = 4 * (ARRAY_ROWS + 1);
  localparam int PAIRS = UNITS / 2;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ENTRY = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_CYCLES = 12'h010;
  localparam logic [11:0] REG_OPS = 12'h014;
  localparam logic [11:0] REG_STALLS = 12'h018;
  localparam logic [11:0] REG_PC = 12'h01C;
  localparam logic [11:0] REG_SCRATCH = 12'h020;
  localparam logic [11:0] REG_ID = 12'h024;

  localparam int HANDSHAKE_LIMIT = 4000;
  localparam longint WATCHDOG_CYCLES = 3_000_000;

  typedef enum {READY_ALWAYS, READY_TOGGLE, READY_RANDOM, READY_STRETCH} ready_mode_t;

  real period_ns = 1.0;
  int unsigned seed = 1;
  int phase = 0;
  string test = "";

  // shared inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aclk_phase = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;
  logic bt_wr_valid = 1'b0;
  logic [15:0] bt_wr_addr = '0;
  logic [63:0] bt_wr_data = '0;
  logic bt_rd_req_valid = 1'b0;
  logic [15:0] bt_rd_req_addr = '0;
  logic bt_rd_rsp_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs of the reference (released function) and of the grade
  wire ref_done, dut_done;
  wire ref_irq, dut_irq;
  wire ref_s_axi_awready, dut_s_axi_awready;
  wire ref_s_axi_wready, dut_s_axi_wready;
  wire ref_s_axi_bvalid, dut_s_axi_bvalid;
  wire [1:0] ref_s_axi_bresp, dut_s_axi_bresp;
  wire ref_s_axi_arready, dut_s_axi_arready;
  wire ref_s_axi_rvalid, dut_s_axi_rvalid;
  wire [31:0] ref_s_axi_rdata, dut_s_axi_rdata;
  wire [1:0] ref_s_axi_rresp, dut_s_axi_rresp;
  wire ref_bt_wr_ready, dut_bt_wr_ready;
  wire ref_bt_rd_req_ready, dut_bt_rd_req_ready;
  wire ref_bt_rd_rsp_valid, dut_bt_rd_rsp_valid;
  wire [63:0] ref_bt_rd_rsp_data, dut_bt_rd_rsp_data;
  wire [15:0] ref_scan_out, dut_scan_out;

  typedef struct packed {
    logic rst_n;
    logic s_axi_aresetn;
    logic s_axi_awvalid;
    logic [11:0] s_axi_awaddr;
    logic s_axi_wvalid;
    logic [31:0] s_axi_wdata;
    logic [3:0] s_axi_wstrb;
    logic s_axi_bready;
    logic s_axi_arvalid;
    logic [11:0] s_axi_araddr;
    logic s_axi_rready;
    logic bt_wr_valid;
    logic [15:0] bt_wr_addr;
    logic [63:0] bt_wr_data;
    logic bt_rd_req_valid;
    logic [15:0] bt_rd_req_addr;
    logic bt_rd_rsp_ready;
  } tile_inputs_t;

  tile_inputs_t drive = '0;

  // The bench's own bad input: the grade sees the write data one cycle late.
  logic [63:0] dut_bt_wr_data;
`ifdef DIFF_DELAY_DUT_INPUT
  always @(negedge clk) dut_bt_wr_data <= bt_wr_data;
`else
  assign dut_bt_wr_data = bt_wr_data;
`endif

  cgra_tile #(.ARRAY_ROWS(ARRAY_ROWS), .METAL_REV(1), .SPEED_GRADE(0)) u_ref (
    .clk, .rst_n, .aclk_phase,
    .done (ref_done),
    .irq (ref_irq),
    .s_axi_aresetn,
    .s_axi_awvalid, .s_axi_awready (ref_s_axi_awready), .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready (ref_s_axi_wready), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid (ref_s_axi_bvalid), .s_axi_bready, .s_axi_bresp (ref_s_axi_bresp),
    .s_axi_arvalid, .s_axi_arready (ref_s_axi_arready), .s_axi_araddr,
    .s_axi_rvalid (ref_s_axi_rvalid), .s_axi_rready, .s_axi_rdata (ref_s_axi_rdata), .s_axi_rresp (ref_s_axi_rresp),
    .bt_wr_valid, .bt_wr_ready (ref_bt_wr_ready), .bt_wr_addr, .bt_wr_data,
    .bt_rd_req_valid, .bt_rd_req_ready (ref_bt_rd_req_ready), .bt_rd_req_addr,
    .bt_rd_rsp_valid (ref_bt_rd_rsp_valid), .bt_rd_rsp_ready, .bt_rd_rsp_data (ref_bt_rd_rsp_data),
    .scan_en, .scan_in,
    .scan_out (ref_scan_out)
  );

  cgra_tile #(.ARRAY_ROWS(ARRAY_ROWS), .METAL_REV(1), .SPEED_GRADE(1)) u_dut (
    .clk, .rst_n, .aclk_phase,
    .done (dut_done),
    .irq (dut_irq),
    .s_axi_aresetn,
    .s_axi_awvalid, .s_axi_awready (dut_s_axi_awready), .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready (dut_s_axi_wready), .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid (dut_s_axi_bvalid), .s_axi_bready, .s_axi_bresp (dut_s_axi_bresp),
    .s_axi_arvalid, .s_axi_arready (dut_s_axi_arready), .s_axi_araddr,
    .s_axi_rvalid (dut_s_axi_rvalid), .s_axi_rready, .s_axi_rdata (dut_s_axi_rdata), .s_axi_rresp (dut_s_axi_rresp),
    .bt_wr_valid, .bt_wr_ready (dut_bt_wr_ready), .bt_wr_addr, .bt_wr_data (dut_bt_wr_data),
    .bt_rd_req_valid, .bt_rd_req_ready (dut_bt_rd_req_ready), .bt_rd_req_addr,
    .bt_rd_rsp_valid (dut_bt_rd_rsp_valid), .bt_rd_rsp_ready, .bt_rd_rsp_data (dut_bt_rd_rsp_data),
    .scan_en, .scan_in,
    .scan_out (dut_scan_out)
  );

  // core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SoC's AXI4-Lite clock, rising on every second core edge; +phase picks which
  logic aclk_toggle = 1'b0;
  bit aclk_start = 1'b0;
  wire soc_aclk = aclk_toggle ^ aclk_start;

  initial begin
    void'($value$plusargs("phase=%d", phase));
    aclk_start = phase[0];
  end

  always @(posedge clk) aclk_toggle <= ~aclk_toggle;

  // Inputs change at the falling edge, away from the gated clocks' edges in the tiles.
  always @(negedge clk) begin
    aclk_phase <= soc_aclk;
    rst_n <= drive.rst_n;
    s_axi_aresetn <= drive.s_axi_aresetn;
    s_axi_awvalid <= drive.s_axi_awvalid;
    s_axi_awaddr <= drive.s_axi_awaddr;
    s_axi_wvalid <= drive.s_axi_wvalid;
    s_axi_wdata <= drive.s_axi_wdata;
    s_axi_wstrb <= drive.s_axi_wstrb;
    s_axi_bready <= drive.s_axi_bready;
    s_axi_arvalid <= drive.s_axi_arvalid;
    s_axi_araddr <= drive.s_axi_araddr;
    s_axi_rready <= drive.s_axi_rready;
    bt_wr_valid <= drive.bt_wr_valid;
    bt_wr_addr <= drive.bt_wr_addr;
    bt_wr_data <= drive.bt_wr_data;
    bt_rd_req_valid <= drive.bt_rd_req_valid;
    bt_rd_req_addr <= drive.bt_rd_req_addr;
    bt_rd_rsp_ready <= drive.bt_rd_rsp_ready;
  end

  // cycle count
  // Cycle n begins with rising edge n of clk, counted from 1.
  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // port comparison
  // Both tiles start from zeros (+verilator+rand+reset+0), so every output, data with
  // its valid low included, must agree in every cycle. Outputs are judged at the
  // falling edge, when the gated clocks of both tiles have settled.
  bit compare_armed = 1'b1;
  int differences = 0;
  string run_note = "the set-up";
  int program_entry = 0;
  string write_note = "no context write while busy yet";

`define DIFF_PORT(name) \
    if (ref_``name !== dut_``name) begin \
      differences++; \
      $display("DIFF FAIL %s: port %s differs in cycle %0d: released 0x%0h, grade 0x%0h", test, `"name`", cycle, \
               ref_``name, dut_``name); \
    end

  always @(negedge clk) begin
    if (compare_armed) begin
      `DIFF_PORT(done)
      `DIFF_PORT(irq)
      `DIFF_PORT(s_axi_awready)
      `DIFF_PORT(s_axi_wready)
      `DIFF_PORT(s_axi_bvalid)
      `DIFF_PORT(s_axi_bresp)
      `DIFF_PORT(s_axi_arready)
      `DIFF_PORT(s_axi_rvalid)
      `DIFF_PORT(s_axi_rdata)
      `DIFF_PORT(s_axi_rresp)
      `DIFF_PORT(bt_wr_ready)
      `DIFF_PORT(bt_rd_req_ready)
      `DIFF_PORT(bt_rd_rsp_valid)
      `DIFF_PORT(bt_rd_rsp_data)
      `DIFF_PORT(scan_out)
      if (differences != 0) begin
        $display("DIFF FAIL %s: during %s; %s", test, run_note, write_note);
        $error("the grade parts from the released function in cycle %0d", cycle);
        $finish;
      end
    end
  end

`undef DIFF_PORT

  // failures of the bench itself
  int failures = 0;

  // Bench checks are counted, and the run ends with an error once all have been reported.
  function automatic void fail(string why);
    failures++;
    $display("DIFF FAIL %s: %s (cycle %0d)", test, why, cycle);
  endfunction

`include "cgra_tile_diff_tb_master.svh"
`include "cgra_tile_diff_tb_cover.svh"
`include "cgra_tile_diff_tb_programs.svh"
`include "cgra_tile_diff_tb_runs.svh"

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog: the run did not finish");
    $error("watchdog");
    $finish;
  end

  diff_runs bench;

  initial begin
    longint unsigned began;

    bench = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    bench.power_on_reset();
    began = cycle;
    case (test)
      "sweep": bench.run_sweep();
      "modes": bench.run_modes();
      "random": bench.run_random();
      "mul": bench.run_mul();
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    repeat (16) bench.core_step();
    check_cover(test);
    $display("DIFF CYCLES %0d", cycle - began);
    if (failures == 0 && differences == 0) begin
      $display("DIFF PASS %s", test);
    end else begin
      $display("DIFF FAIL %s: %0d bench checks failed", test, failures);
      $error("%0d bench checks failed", failures);
    end
    $finish;
  end

endmodule
