// Vologda-CGRA tile

// Metal revision, from the level's design file
`ifndef CGRA_METAL_REV
`define CGRA_METAL_REV 0
`endif

// Array rows, from the level's design file
`ifndef CGRA_ARRAY_ROWS
`define CGRA_ARRAY_ROWS 2
`endif

// Speed grade, from the level's design file: 0 for 900 MHz, 1 for the 1 GHz grade
`ifndef CGRA_SPEED_GRADE
`define CGRA_SPEED_GRADE 0
`endif

module cgra_tile #(
  parameter int ARRAY_ROWS = `CGRA_ARRAY_ROWS,
  parameter int METAL_REV = `CGRA_METAL_REV,
  parameter int SPEED_GRADE = `CGRA_SPEED_GRADE
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk_phase,
  output logic        done,
  output logic        irq,

  // AXI4-Lite
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // block transfer
  input  logic        bt_wr_valid,
  output logic        bt_wr_ready,
  input  logic [15:0] bt_wr_addr,
  input  logic [63:0] bt_wr_data,
  input  logic        bt_rd_req_valid,
  output logic        bt_rd_req_ready,
  input  logic [15:0] bt_rd_req_addr,
  output logic        bt_rd_rsp_valid,
  input  logic        bt_rd_rsp_ready,
  output logic [63:0] bt_rd_rsp_data,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched after placement
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int UNITS = 4 * (ARRAY_ROWS + 1);

  assign scan_out = '0;

  // Clocks and resets
  logic clk_axi;
  logic aclk_edge;
  logic core_rdy_n;
  logic core_rst;
  logic axi_rdy_n;
  logic axi_rst;

  clk_rst u_clk_rst (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .aclk_phase    (aclk_phase),
    .scan_en       (scan_en),
    .clk_axi       (clk_axi),
    .aclk_edge     (aclk_edge),
    .core_rdy_n    (core_rdy_n),
    .core_rst      (core_rst),
    .axi_rdy_n     (axi_rdy_n),
    .axi_rst       (axi_rst)
  );

  // AXI4-Lite registers
  logic        start;
  logic [8:0]  entry;
  logic        busy;
  logic        array_mode;
  logic        halted;
  logic [31:0] cycles;
  logic [31:0] ops;
  logic [31:0] stalls;
  logic [8:0]  pc;

  axi_regs #(
    .ARRAY_ROWS (ARRAY_ROWS),
    .METAL_REV  (METAL_REV)
  ) u_axi (
    .clk           (clk),
    .clk_axi       (clk_axi),
    .aclk_edge     (aclk_edge),
    .core_rst      (core_rst),
    .core_rdy_n    (core_rdy_n),
    .axi_rst       (axi_rst),
    .axi_rdy_n     (axi_rdy_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .start         (start),
    .entry         (entry),
    .busy          (busy),
    .array_mode    (array_mode),
    .halted        (halted),
    .cycles        (cycles),
    .ops           (ops),
    .stalls        (stalls),
    .pc            (pc),
    .done          (done),
    .irq           (irq)
  );

  // Block-transfer port
  logic         bt_bank_req;
  logic         bt_bank_we;
  logic [9:0]   bt_bank_addr;
  logic [63:0]  bt_bank_wdata;
  logic         bt_bank_gnt;
  logic         bt_bank_rvalid;
  logic [63:0]  bt_bank_rdata;
  logic         bt_mem_req;
  logic         bt_mem_we;
  logic         bt_mem_sel;
  logic [10:0]  bt_mem_addr;
  logic [127:0] bt_mem_wdata;
  logic [63:0]  bt_mem_rdata;

  bt_port u_bt (
    .clk             (clk),
    .core_rst        (core_rst),
    .core_rdy_n      (core_rdy_n),
    .bt_wr_valid     (bt_wr_valid),
    .bt_wr_ready     (bt_wr_ready),
    .bt_wr_addr      (bt_wr_addr),
    .bt_wr_data      (bt_wr_data),
    .bt_rd_req_valid (bt_rd_req_valid),
    .bt_rd_req_ready (bt_rd_req_ready),
    .bt_rd_req_addr  (bt_rd_req_addr),
    .bt_rd_rsp_valid (bt_rd_rsp_valid),
    .bt_rd_rsp_ready (bt_rd_rsp_ready),
    .bt_rd_rsp_data  (bt_rd_rsp_data),
    .bt_bank_req     (bt_bank_req),
    .bt_bank_we      (bt_bank_we),
    .bt_bank_addr    (bt_bank_addr),
    .bt_bank_wdata   (bt_bank_wdata),
    .bt_bank_gnt     (bt_bank_gnt),
    .bt_bank_rvalid  (bt_bank_rvalid),
    .bt_bank_rdata   (bt_bank_rdata),
    .bt_mem_req      (bt_mem_req),
    .bt_mem_we       (bt_mem_we),
    .bt_mem_sel      (bt_mem_sel),
    .bt_mem_addr     (bt_mem_addr),
    .bt_mem_wdata    (bt_mem_wdata),
    .bt_mem_rdata    (bt_mem_rdata)
  );

  // Sequencer
  logic                    fetch_en;
  logic [8:0]              fetch_addr;
  logic [127:0]            fetch_bundle;
  logic                    d_valid;
  logic                    d_array;
  logic [127:0]            d_bundle;
  logic                    hold;
  logic [3:0]              d_collide;
  logic [3:0]              e_active;
  logic                    conflict;
  logic                    stall;
  logic                    top_ctx_en;
  logic [7:0]              top_ctx_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  // each grade reads the context macros through one of these pairs
  logic                    early_ctx_en;
  logic [7:0]              early_ctx_addr;
  logic [ARRAY_ROWS-1:0]   row_ctx_en;
  logic [8*ARRAY_ROWS-1:0] row_ctx_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ARRAY_ROWS-1:0]   row_exec;
  logic [4*ARRAY_ROWS-1:0] array_op;
  logic [255:0]            rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  // the sequencer takes ARR's operands from slot 0 alone
  logic [31:0]             operand_a [4];
  logic [31:0]             operand_b [4];
  /* verilator lint_on UNUSEDSIGNAL */

  seq #(
    .ARRAY_ROWS (ARRAY_ROWS),
    .EARLY_CTX  (SPEED_GRADE != 0)
  ) u_seq (
    .clk            (clk),
    .rst            (core_rst),
    .start          (start),
    .entry          (entry),
    .busy           (busy),
    .array_mode     (array_mode),
    .halted         (halted),
    .cycles         (cycles),
    .ops            (ops),
    .stalls         (stalls),
    .pc             (pc),
    .fetch_en       (fetch_en),
    .fetch_addr     (fetch_addr),
    .bundle         (fetch_bundle),
    .bt_mem_req     (bt_mem_req),
    .d_valid        (d_valid),
    .d_array        (d_array),
    .d_bundle       (d_bundle),
    .hold           (hold),
    .d_collide      (d_collide),
    .branch_ra      (rdata[31:0]),
    .arr_ra         (operand_a[0]),
    .arr_count      (operand_b[0][15:0]),
    .e_active       (e_active),
    .conflict       (conflict),
    .stall          (stall),
    .top_ctx_en     (top_ctx_en),
    .top_ctx_addr   (top_ctx_addr),
    .early_ctx_en   (early_ctx_en),
    .early_ctx_addr (early_ctx_addr),
    .row_ctx_en     (row_ctx_en),
    .row_ctx_addr   (row_ctx_addr),
    .row_exec       (row_exec),
    .array_op       (array_op)
  );

  // Instruction memory
  logic [63:0] imem_bt_rdata;

  imem u_imem (
    .clk        (clk),
    .fetch_en   (fetch_en),
    .fetch_addr (fetch_addr),
    .bt_req     (bt_mem_req && !bt_mem_sel),
    .bt_we      (bt_mem_we),
    .bt_addr    (bt_mem_addr[9:0]),
    .bt_wdata   (bt_mem_wdata),
    .bundle     (fetch_bundle),
    .bt_rdata   (imem_bt_rdata)
  );

  // Context memories
  // Unit u = 4 * row + column. Block transfers address the units in pairs 2p and
  // 2p + 1.
  logic [31:0] ctx_rdata [UNITS];
  logic [31:0] ctx_word [UNITS];
  logic [UNITS-1:0] ctx_bt_req;
  logic        bt_rd_ctx;
  logic [2:0]  bt_rd_pair;

  // Read addresses
  // In the 1 GHz grade every macro reads a cycle early: the top row's the next step
  // and the array rows' the step that the top row's macros read at 900 MHz.
  logic                    top_read_en;
  logic [7:0]              top_read_addr;
  logic [ARRAY_ROWS-1:0]   row_read_en;
  logic [8*ARRAY_ROWS-1:0] row_read_addr;

  if (SPEED_GRADE != 0) begin : g_early_read
    assign top_read_en   = early_ctx_en;
    assign top_read_addr = early_ctx_addr;
    assign row_read_en   = {ARRAY_ROWS{top_ctx_en}};
    assign row_read_addr = {ARRAY_ROWS{top_ctx_addr}};
  end else begin : g_read
    assign top_read_en   = top_ctx_en;
    assign top_read_addr = top_ctx_addr;
    assign row_read_en   = row_ctx_en;
    assign row_read_addr = row_ctx_addr;
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_ctx_bt
    assign ctx_bt_req[u] = bt_mem_req && bt_mem_sel && bt_mem_addr[10:8] == 3'(u / 2);
  end

  always_ff @(posedge clk) begin
    if (bt_mem_req) begin
      bt_rd_ctx  <= bt_mem_sel;
      bt_rd_pair <= bt_mem_addr[10:8];
    end
  end

  // Pairs of units that are not built read as 0.
  logic [63:0] bt_read_data;

  always_comb begin
    bt_read_data = bt_rd_ctx ? 64'd0 : imem_bt_rdata;
    for (int p = 0; p < UNITS / 2; p++) begin
      if (bt_rd_ctx && bt_rd_pair == 3'(p))
        bt_read_data = {ctx_rdata[2*p+1], ctx_rdata[2*p]};
    end
  end

  // Block-transfer read select
  // The 1 GHz grade keeps one select register a pair, so that neither a decode nor
  // one select net spans the twelve macros on the way to the read register.
  if (SPEED_GRADE != 0) begin : g_bt_read
    logic [UNITS/2-1:0] pair_read;
    logic               imem_read;

    always_ff @(posedge clk) begin
      if (bt_mem_req) begin
        imem_read <= !bt_mem_sel;
        for (int p = 0; p < UNITS / 2; p++)
          pair_read[p] <= bt_mem_sel && bt_mem_addr[10:8] == 3'(p);
      end
    end

    always_comb begin
      bt_mem_rdata = {64{imem_read}} & imem_bt_rdata;
      for (int p = 0; p < UNITS / 2; p++)
        bt_mem_rdata = bt_mem_rdata | ({64{pair_read[p]}} & {ctx_rdata[2*p+1], ctx_rdata[2*p]});
    end
  end else begin : g_bt_read_direct
    assign bt_mem_rdata = bt_read_data;
  end

  // Central register file
  logic [ARRAY_ROWS:0][127:0] row_out;
  logic [39:0]                raddr;
  logic [3:0]                 nw_valid;
  logic [19:0]                nw_addr;
  logic [127:0]               nw_data;
  logic [3:0]                 w_valid;
  logic [19:0]                w_addr;
  logic [127:0]               w_data;

  crf u_crf (
    .clk        (clk),
    .scan_en    (scan_en),
    .stall      (stall),
    .array_mode (d_array),
    .bottom     (row_out[ARRAY_ROWS]),
    .raddr      (raddr),
    .nw_valid   (nw_valid),
    .nw_addr    (nw_addr),
    .nw_data    (nw_data),
    .w_valid    (w_valid),
    .w_addr     (w_addr),
    .w_data     (w_data),
    .rdata      (rdata)
  );

  // Load/store crossbar and banks
  logic [3:0]   req_valid;
  logic [3:0]   req_we;
  logic [43:0]  req_addr;
  logic [127:0] req_data;
  logic [3:0]   r_load;
  logic [127:0] load_word;
  logic [3:0]   bank_req;
  logic [3:0]   bank_we;
  logic [3:0]   bank_rmw;
  logic [31:0]  bank_row;
  logic [3:0]   bank_half;
  logic [255:0] bank_wdata;
  logic [3:0]   bank_busy;
  logic [255:0] bank_rdata;

  lsu_xbar u_xbar (
    .clk            (clk),
    .rst            (core_rst),
    .stall          (stall),
    .conflict       (conflict),
    .req_valid      (req_valid),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .r_load         (r_load),
    .load_word      (load_word),
    .bt_bank_req    (bt_bank_req),
    .bt_bank_we     (bt_bank_we),
    .bt_bank_addr   (bt_bank_addr),
    .bt_bank_wdata  (bt_bank_wdata),
    .bt_bank_gnt    (bt_bank_gnt),
    .bt_bank_rvalid (bt_bank_rvalid),
    .bt_bank_rdata  (bt_bank_rdata),
    .bank_req       (bank_req),
    .bank_we        (bank_we),
    .bank_rmw       (bank_rmw),
    .bank_row       (bank_row),
    .bank_half      (bank_half),
    .bank_wdata     (bank_wdata),
    .bank_busy      (bank_busy),
    .bank_rdata     (bank_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    spm_bank u_spm (
      .clk   (clk),
      .rst   (core_rst),
      .req   (bank_req[b]),
      .we    (bank_we[b]),
      .rmw   (bank_rmw[b]),
      .row   (bank_row[8*b +: 8]),
      .half  (bank_half[b]),
      .wdata (bank_wdata[64*b +: 64]),
      .busy  (bank_busy[b]),
      .rdata (bank_rdata[64*b +: 64])
    );
  end

  // Top row
  for (genvar c = 0; c < 4; c++) begin : g_top
    fu_top #(
      .SPEED_GRADE (SPEED_GRADE)
    ) u_fu (
      .clk         (clk),
      .rst         (core_rst),
      .stall       (stall),
      .hold        (hold),
      .d_valid     (d_valid),
      .d_array     (d_array),
      .bundle_word (d_bundle[32*c +: 32]),
      .ctx_word    (ctx_word[c]),
      .d_collide   (d_collide[c]),
      .raddr_a     (raddr[10*c +: 5]),
      .raddr_b     (raddr[10*c + 5 +: 5]),
      .rdata_a     (rdata[64*c +: 32]),
      .rdata_b     (rdata[64*c + 32 +: 32]),
      .operand_a   (operand_a[c]),
      .operand_b   (operand_b[c]),
      .e_active    (e_active[c]),
      .req_valid   (req_valid[c]),
      .req_we      (req_we[c]),
      .req_addr    (req_addr[11*c +: 11]),
      .req_data    (req_data[32*c +: 32]),
      .r_load      (r_load[c]),
      .load_word   (load_word[32*c +: 32]),
      .nw_valid    (nw_valid[c]),
      .nw_addr     (nw_addr[5*c +: 5]),
      .nw_data     (nw_data[32*c +: 32]),
      .w_valid     (w_valid[c]),
      .w_addr      (w_addr[5*c +: 5]),
      .w_data      (w_data[32*c +: 32])
    );

    ctx_mem #(
      .EARLY_CTX (SPEED_GRADE != 0)
    ) u_ctx (
      .clk      (clk),
      .stall    (stall),
      .rd_en    (top_read_en),
      .rd_addr  (top_read_addr),
      .bt_req   (ctx_bt_req[c]),
      .bt_we    (bt_mem_we),
      .bt_addr  (bt_mem_addr[7:0]),
      .bt_wdata (bt_mem_wdata[32*(c%2) +: 32]),
      .rdata    (ctx_rdata[c]),
      .word     (ctx_word[c])
    );
  end

  // The top row's output to row 1 is each slot's W register.
  assign row_out[0] = w_data;

  // Array rows
  for (genvar r = 1; r <= ARRAY_ROWS; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_col
      localparam int U = 4 * r + c;

      fu_array u_fu (
        .clk     (clk),
        .rst     (core_rst),
        .scan_en (scan_en),
        .exec    (row_exec[r-1]),
        .ctx     (ctx_word[U]),
        .left    (row_out[r][32*((c+3)%4) +: 32]),
        .right   (row_out[r][32*((c+1)%4) +: 32]),
        .above   (row_out[r-1]),
        .out     (row_out[r][32*c +: 32]),
        .op      (array_op[4*(r-1) + c])
      );

      ctx_mem #(
        .EARLY_CTX (SPEED_GRADE != 0)
      ) u_ctx (
        .clk      (clk),
        .stall    (stall),
        .rd_en    (row_read_en[r-1]),
        .rd_addr  (row_read_addr[8*(r-1) +: 8]),
        .bt_req   (ctx_bt_req[U]),
        .bt_we    (bt_mem_we),
        .bt_addr  (bt_mem_addr[7:0]),
        .bt_wdata (bt_mem_wdata[32*(c%2) +: 32]),
        .rdata    (ctx_rdata[U]),
        .word     (ctx_word[U])
      );
    end
  end

endmodule
