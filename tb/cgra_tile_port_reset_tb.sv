// Testbench of block-transfer beats taken around a core reset
`timescale 1ns/1ps

module cgra_tile_port_reset_tb;

`ifdef CGRA_ARRAY_ROWS
  localparam int ARRAY_ROWS = `CGRA_ARRAY_ROWS;
`else
  localparam int ARRAY_ROWS = 2;
`endif

  localparam logic [15:0] UNMAPPED = 16'hF000;
  localparam int HANDSHAKE_LIMIT = 400;
  localparam longint WATCHDOG_CYCLES = 3_000_000;

  // run options
  real period_ns = 1.111;
  int unsigned seed = 1;
  int mid = 0;
  int reset_count = 40;
  bit trace = 1'b0;
  string test = "";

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

  // SoC's AXI4-Lite clock, rising on every second edge of clk
  logic soc_aclk = 1'b0;

  always @(posedge clk) soc_aclk <= ~soc_aclk;

  // input drive
  // Every input changes at the falling edge of clk, so that the tile's gated clocks never race an input.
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
    bt_wr_valid <= drive.bt_wr_valid;
    bt_wr_addr <= drive.bt_wr_addr;
    bt_wr_data <= drive.bt_wr_data;
    bt_rd_req_valid <= drive.bt_rd_req_valid;
    bt_rd_req_addr <= drive.bt_rd_req_addr;
    bt_rd_rsp_ready <= drive.bt_rd_rsp_ready;
  end

  clocking core_mon @(posedge clk);
    default input #1step;
    input rst_n, done, soc_aclk;
    input bt_wr_valid, bt_wr_ready, bt_wr_addr, bt_wr_data;
    input bt_rd_req_valid, bt_rd_req_ready;
    input bt_rd_rsp_valid, bt_rd_rsp_ready, bt_rd_rsp_data;
    input s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready;
    input s_axi_bvalid, s_axi_bready, s_axi_bresp;
  endclocking

  // failures
  int failures = 0;

  function automatic void fail(string why);
    failures++;
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test, why, $realtime);
  endfunction

  // reset edges
  bit armed = 1'b0;
  bit rst_high_before = 1'b0;
  longint reset_at = 0;
  longint reset_edges[$];
  int reset_mid = 0;
  longint fall_at = 0;
  longint release_at = 0;
  bit axi_edge = 1'b0;
  bit ready_reported = 1'b0;

  // what the port took at the readies' fall
  bit fall_write_seen = 1'b0;
  logic [15:0] fall_write_addr = '0;
  int resets = 0;
  int fall_writes = 0;
  int fall_writes_mid = 0;
  int port_quiet = 0;

  // expected contents of every word written through the port
  logic [63:0] expected [int];
  logic [63:0] earlier [int];
  bit earlier_known [int];
  longint taken_at [int];
  int taken_reset [int];
  bit by_program [int];

  // instruction staging register as the accepted beats leave it
  logic [63:0] staging = '0;
  bit staging_known = 1'b0;
  longint staging_at = 0;
  int staging_reset = 0;

  longint unsigned clk_count = 0;
  longint this_edge = 0;

  // at_reset counts the resets up to the beat, so that its edge can be named from that reset's s
  function automatic void expect_word(int addr, logic [63:0] data, longint at, int at_reset, bit from_program = 1'b0);
    earlier_known[addr] = expected.exists(addr);
    earlier[addr] = earlier_known[addr] ? expected[addr] : '0;
    expected[addr] = data;
    taken_at[addr] = at;
    taken_reset[addr] = at_reset;
    by_program[addr] = from_program;
  endfunction

  function automatic void record_beat(logic [15:0] addr, logic [63:0] data);
    if (addr[15:10] == 6'b000000) begin
      expect_word(addr, data, this_edge, resets);
    end else if (addr[15:11] == 5'b00100) begin
      if (2 * int'(addr[10:8]) + 1 < 4 * (ARRAY_ROWS + 1)) expect_word(addr, data, this_edge, resets);
    end else if (addr[15:10] == 6'b000100) begin
      if (!addr[0]) begin
        staging = data;
        staging_known = 1'b1;
        staging_at = this_edge;
        staging_reset = resets;
      end else begin
        if (staging_known) expect_word(addr - 1, staging, staging_at, staging_reset);
        else expected.delete(addr - 1);
        expect_word(addr, data, this_edge, resets);
      end
    end
  endfunction

  // traffic of the router
  typedef enum {WRITES_OFF, WRITES_STREAM, WRITES_RANDOM} write_mode_t;
  typedef enum {READS_OFF, READS_STREAM, READS_RANDOM} read_mode_t;

  typedef struct packed {
    logic [15:0] addr;
    logic [63:0] data;
  } beat_t;

  write_mode_t write_mode = WRITES_OFF;
  read_mode_t read_mode = READS_OFF;
  int write_chance = 100;
  int read_chance = 100;
  bit response_random = 1'b0;
  int response_chance = 100;

  beat_t write_queue[$];
  logic [15:0] read_queue[$];
  logic [63:0] responses[$];
  logic [15:0] write_pool[$];
  logic [15:0] read_pool[$];

  // Streams offer a beat at every edge up to the planned fall of the readies and then stop.
  longint planned_fall = 0;
  logic [15:0] stream_next = '0;
  int stream_stride = 1;

  // A staged low half replaces the first stream beat offered at or after planned_fall - fall_word_ahead.
  bit fall_word_armed = 1'b0;
  int fall_word_ahead = 0;
  beat_t fall_word = '0;
  beat_t next_beat = '0;

  always @(core_mon) begin
    this_edge = clk_count + 1;
    axi_edge = !core_mon.soc_aclk;

    // s, first low sample of rst_n; the readies fall at s + 2, or s + 3 when s lies between SoC edges
    if (armed && rst_high_before && !core_mon.rst_n) begin
      reset_at = this_edge;
      reset_edges.push_back(this_edge);
      if (trace) $display("edge %0d: rst_n sampled low", this_edge);
      reset_mid = core_mon.soc_aclk;
      fall_at = this_edge + 2 + reset_mid;
      release_at = 0;
      resets++;
      fall_write_seen = 1'b0;
      ready_reported = 1'b0;
    end
    if (armed && !rst_high_before && core_mon.rst_n) release_at = this_edge;
    rst_high_before = core_mon.rst_n;

    // The readies stay low from the edge after their fall until well after the release.
    if (armed && resets > 0 && this_edge > fall_at && !ready_reported &&
        (this_edge <= fall_at + 4 || release_at == 0 || this_edge <= release_at + 2) &&
        (core_mon.bt_wr_ready || core_mon.bt_rd_req_ready)) begin
      ready_reported = 1'b1;
      fail($sformatf("bt_wr_ready %b and bt_rd_req_ready %b at s + %0d while the core is in reset",
                     core_mon.bt_wr_ready, core_mon.bt_rd_req_ready, this_edge - reset_at));
    end

    // accepted beats
    port_quiet++;
    if (core_mon.bt_wr_valid && core_mon.bt_wr_ready) begin
      if (trace)
        $display("edge %0d (s + %0d): beat 0x%04h 0x%016h", this_edge, this_edge - reset_at, core_mon.bt_wr_addr,
                 core_mon.bt_wr_data);
      record_beat(core_mon.bt_wr_addr, core_mon.bt_wr_data);
      port_quiet = 0;
      if (this_edge == fall_at) begin
        fall_write_seen = 1'b1;
        fall_write_addr = core_mon.bt_wr_addr;
        fall_writes++;
        fall_writes_mid += reset_mid;
      end
    end
    if (core_mon.bt_rd_req_valid && core_mon.bt_rd_req_ready) port_quiet = 0;
    if (core_mon.bt_rd_rsp_valid) port_quiet = 0;
    if (core_mon.bt_rd_rsp_valid && core_mon.bt_rd_rsp_ready) responses.push_back(core_mon.bt_rd_rsp_data);

    // write channel, each beat held until it is taken
    if (core_mon.bt_wr_valid && core_mon.bt_wr_ready) drive.bt_wr_valid = 1'b0;
    if (!drive.bt_wr_valid) begin
      if (write_queue.size() != 0) begin
        next_beat = write_queue.pop_front();
        drive.bt_wr_valid = 1'b1;
      end else if (write_mode == WRITES_STREAM && this_edge < planned_fall) begin
        if (fall_word_armed && this_edge + 1 >= planned_fall - fall_word_ahead) begin
          next_beat = fall_word;
          fall_word_armed = 1'b0;
        end else begin
          next_beat = {stream_next, $urandom, $urandom};
          stream_next += 16'(stream_stride);
        end
        drive.bt_wr_valid = 1'b1;
      end else if (write_mode == WRITES_RANDOM && $urandom_range(99) < write_chance) begin
        next_beat = {write_pool[$urandom_range(write_pool.size() - 1)], $urandom, $urandom};
        drive.bt_wr_valid = 1'b1;
      end else begin
        next_beat = {16'($urandom), $urandom, $urandom};
      end
      drive.bt_wr_addr = next_beat.addr;
      drive.bt_wr_data = next_beat.data;
    end

    // read-request channel
    if (core_mon.bt_rd_req_valid && core_mon.bt_rd_req_ready) drive.bt_rd_req_valid = 1'b0;
    if (!drive.bt_rd_req_valid) begin
      if (read_queue.size() != 0) begin
        drive.bt_rd_req_addr = read_queue.pop_front();
        drive.bt_rd_req_valid = 1'b1;
      end else if (read_mode == READS_STREAM && this_edge < planned_fall) begin
        drive.bt_rd_req_addr = UNMAPPED;
        drive.bt_rd_req_valid = 1'b1;
      end else if (read_mode == READS_RANDOM && $urandom_range(99) < read_chance) begin
        drive.bt_rd_req_addr = read_pool[$urandom_range(read_pool.size() - 1)];
        drive.bt_rd_req_valid = 1'b1;
      end else begin
        drive.bt_rd_req_addr = 16'($urandom);
      end
    end

    drive.bt_rd_rsp_ready = !response_random || $urandom_range(99) < response_chance;

    clk_count = this_edge;
  end

`include "cgra_tile_port_reset_tb_runs.svh"

  // watchdog
  initial begin
    @(posedge clk);
    #(period_ns * WATCHDOG_CYCLES);
    fail("watchdog: the run did not finish");
    $fatal(1, "watchdog");
  end

  port_reset_test bench;

  initial begin
    bench = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mid=%d", mid));
    void'($value$plusargs("resets=%d", reset_count));
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    bench.power_on();

    case (test)
      "directed": bench.run_directed(mid, 1'b1);
      "writes_alone": bench.run_directed(mid, 1'b0);
      "staging": bench.run_staging(mid);
      "random": bench.run_random(reset_count);
      "store": bench.run_store(mid);
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    repeat (4) @(core_mon);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test, failures);
      $fatal(1, "%0d checks failed", failures);
    end
  end

endmodule
