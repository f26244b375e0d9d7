// Self-checking testbench of the one-row tile (cgra_tile_r1)
`timescale 1ns/1ps

module cgra_tile_r1_tb;

  // The level is the metal-fix function at one array row. Both are fixed here rather than read from the defines
  // that build the tile, so that a tile built otherwise fails on ID.
  localparam int ARRAY_ROWS = 1;
  localparam int METAL_REV = 1;
  localparam bit LOST_BUILT = 1'b1;
  localparam logic [31:0] TILE_ID = 32'h4347_0101;

  // context pairs 2p and 2p + 1 that are built, of the eight that the map holds
  localparam int PAIRS = 2 * (ARRAY_ROWS + 1);
  localparam int MAP_PAIRS = 8;

  // register offsets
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

  // STATUS fields
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int IRQ = 2;
  localparam int ARRAY = 3;
  localparam int LOST = 4;

  // Bits that read back. The base and the second revision read LOST and IRQ_EN bit 1 as 0.
  localparam logic [31:0] STATUS_BITS = 32'h1F;
  localparam logic [31:0] IRQ_EN_BITS = 32'h3;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int HANDSHAKE_LIMIT = 4000;
  localparam longint WATCHDOG_CYCLES = 100_000;

  typedef enum {READY_ALWAYS, READY_TOGGLE, READY_RANDOM, READY_STRETCH, READY_LOW} ready_mode_t;

  // run options
  real period_ns = 1.111;
  int unsigned seed = 1;
  int phase = 0;
  string test = "";
  string case_root = "tests/cases_r1";

  // tile ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic aclk_phase = 1'b0;
  wire done;
  wire irq;

  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  logic bt_wr_valid = 1'b0;
  wire bt_wr_ready;
  logic [15:0] bt_wr_addr = '0;
  logic [63:0] bt_wr_data = '0;
  logic bt_rd_req_valid = 1'b0;
  wire bt_rd_req_ready;
  logic [15:0] bt_rd_req_addr = '0;
  wire bt_rd_rsp_valid;
  logic bt_rd_rsp_ready = 1'b0;
  wire [63:0] bt_rd_rsp_data;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // next values of the inputs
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

  cgra_tile dut (
    .clk,
    .rst_n,
    .aclk_phase,
    .done,
    .irq,
    .s_axi_aresetn,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_awaddr,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_bresp,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_araddr,
    .s_axi_rvalid,
    .s_axi_rready,
    .s_axi_rdata,
    .s_axi_rresp,
    .bt_wr_valid,
    .bt_wr_ready,
    .bt_wr_addr,
    .bt_wr_data,
    .bt_rd_req_valid,
    .bt_rd_req_ready,
    .bt_rd_req_addr,
    .bt_rd_rsp_valid,
    .bt_rd_rsp_ready,
    .bt_rd_rsp_data,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SoC's AXI4-Lite clock
  // It toggles on every rising edge of clk, and +phase picks which of the two edges it rises on.
  logic aclk_toggle = 1'b0;
  bit aclk_start = 1'b0;
  wire soc_aclk = aclk_toggle ^ aclk_start;

  initial begin
    void'($value$plusargs("phase=%d", phase));
    aclk_start = phase[0];
  end

  always @(posedge clk) aclk_toggle <= ~aclk_toggle;

  realtime aclk_rise_time = -1.0;

  always @(posedge clk)
    if (!soc_aclk) aclk_rise_time = $realtime;

  // input drive
  // Every input of the tile, aclk_phase included, changes at the falling edge of clk, half a core period after
  // the edge that launched it. The tile's gated clocks rise a few scheduling steps after clk, and an input that
  // moved in the time step of a clock edge, or by a delayed assignment between edges, could reach their
  // registers one edge early or late. Tasks set the fields of drive at any time after an edge.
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

  // core-side sampling
  clocking core_mon @(posedge clk);
    default input #1step;
    input rst_n, done, irq;
    input bt_wr_valid, bt_wr_ready;
    input bt_rd_req_valid, bt_rd_req_ready;
    input bt_rd_rsp_valid, bt_rd_rsp_ready, bt_rd_rsp_data;
    input s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    input soc_aclk;
  endclocking

  // failures
  int failures = 0;

  task automatic fail(string why);
    failures++;
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test, why, $realtime);
    $error("%s", why);
  endtask

  // output checks
  bit controls_armed = 1'b0;
  bit axi_edges_armed = 1'b0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  int rst_mid = 0;

  always @(core_mon) begin
    rst_low_edges = core_mon.rst_n ? 0 : rst_low_edges + 1;
    rst_high_edges = core_mon.rst_n ? rst_high_edges + 1 : 0;
    if (rst_low_edges == 1) rst_mid = core_mon.soc_aclk;

    if (controls_armed && $isunknown({core_mon.done, core_mon.irq, core_mon.bt_wr_ready, core_mon.bt_rd_req_ready,
                                      core_mon.bt_rd_rsp_valid, core_mon.s_axi_awready, core_mon.s_axi_wready,
                                      core_mon.s_axi_bvalid, core_mon.s_axi_arready, core_mon.s_axi_rvalid}))
      fail("a control output is unknown after reset");

    // Edge s, where rst_n is first sampled low, counts as 1, and rst_mid is 1 when s falls between SoC edges.
    // The readies are registered low at s + 2 and done and irq at s + 4, one edge later for a mid edge.
    if (controls_armed && rst_low_edges >= 4 + rst_mid &&
        (core_mon.s_axi_awready || core_mon.s_axi_wready || core_mon.s_axi_arready))
      fail("an AXI4-Lite request ready is high while rst_n is asserted");
    if (controls_armed && rst_low_edges >= 4 + rst_mid && (core_mon.bt_wr_ready || core_mon.bt_rd_req_ready))
      fail("a block-transfer ready is high while rst_n is asserted");
    if (controls_armed && rst_low_edges >= 6 + rst_mid && (core_mon.done || core_mon.irq))
      fail("done or irq is high while the core is in reset");
  end

  // AXI4-Lite outputs move only with the SoC's clock
  wire [39:0] axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                             s_axi_rvalid, s_axi_rdata, s_axi_rresp};

  realtime axi_change_times[$];

  always @(axi_outputs)
    if (axi_edges_armed && (axi_change_times.size() == 0 || axi_change_times[$] != $realtime))
      axi_change_times.push_back($realtime);

  // Changes are judged at the falling edge of clk, once the time of the latest SoC edge has settled.
  always @(negedge clk) begin
    foreach (axi_change_times[i])
      if (axi_change_times[i] != aclk_rise_time)
        fail($sformatf("an AXI4-Lite output changed at %0.3f ns, %0.3f ns after the SoC's clock edge",
                       axi_change_times[i], axi_change_times[i] - aclk_rise_time));
    axi_change_times.delete();
  end

  property axi_outputs_follow_soc_clock;
    @(posedge clk) disable iff (!axi_edges_armed) !soc_aclk |-> $stable(axi_outputs);
  endproperty

  assert property (axi_outputs_follow_soc_clock)
  else fail("an AXI4-Lite output changed at a core edge that is not an edge of the SoC's clock");

  // ready patterns of the sending channels
  function automatic bit ready_pattern(ready_mode_t mode, inout bit level, inout int left);
    case (mode)
      READY_ALWAYS: level = 1'b1;
      READY_TOGGLE: level = !level;
      READY_RANDOM: level = 1'($urandom);
      READY_LOW: level = 1'b0;
      default: begin
        if (left > 0) begin
          left--;
        end else begin
          level = !level;
          left = level ? $urandom_range(3, 0) : $urandom_range(60, 16);
        end
      end
    endcase
    return level;
  endfunction

  function automatic ready_mode_t random_ready_mode();
    return ready_mode_t'($urandom_range(3, 0));
  endfunction

  // The bench's tasks are methods of classes so that the simulator compiles each one once, not again at
  // every call, which made the build many times slower. Methods work around three faults of the simulator
  // that we saw in them. They wait for an edge by counting edges, because an event control could resume on
  // an edge that had already passed. They drive through drive, because a clocking drive landed one edge late.
  // Their loops end on a condition and never by break, which lost the last assignment.
  longint unsigned clk_count = 0;
  longint unsigned done_rose_at = 0;
  longint unsigned irq_rose_at = 0;
  int unsigned axi_edges = 0;
  logic done_before = 1'b0;
  logic irq_before = 1'b0;

  // The edge after which done rose is the one before the first edge that samples it high, and the same for irq.
  always @(core_mon) begin
    clk_count++;
    if (core_mon.done === 1'b1 && done_before !== 1'b1) done_rose_at = clk_count - 1;
    if (core_mon.irq === 1'b1 && irq_before !== 1'b1) irq_rose_at = clk_count - 1;
    done_before = core_mon.done;
    irq_before = core_mon.irq;
  end

  always @(axi_mon) axi_edges++;

  class bench_base;

    task core_step();
      longint unsigned seen = clk_count;

      wait (clk_count != seen);
    endtask

    task axi_step();
      int unsigned seen = axi_edges;

      wait (axi_edges != seen);
    endtask

    task axi_sync();
      axi_step();
    endtask

  endclass

`include "cgra_tile_tb_axi.svh"
`include "cgra_tile_tb_bt.svh"
`include "cgra_tile_tb_cases.svh"
`include "cgra_tile_tb_runs.svh"
`include "cgra_tile_r1_tb_runs.svh"

  // watchdog
  initial begin
    @(posedge clk);
    #(period_ns * WATCHDOG_CYCLES);
    fail("watchdog: the run did not finish");
    $fatal(1, "watchdog");
  end

  tile_r1_test bench;

  initial begin
    bench = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));

    bench.power_on_reset();
    bench.expect_tile_id();

    case (test)
      "workload": bench.run_workload();
      "vliw": bench.run_vliw();
      "conflict": bench.run_conflict();
      "array": bench.run_array();
      "bt_traffic": bench.run_bt_traffic();
      "axi": bench.run_axi();
      "rst_core": bench.run_rst_core();
      "rst_axi": bench.run_rst_axi();
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    repeat (8) @(core_mon);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test, failures);
    $finish;
  end

endmodule
