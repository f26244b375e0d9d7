// Load/store crossbar between the four slots and the four scratchpad banks. The X
// registers hold each slot's request while it bids. Every bank grants the pending
// merged write first, then the block-transfer port, then the lowest slot, and an
// ungranted slot request stalls the tile. Read words come back two cycles after
// their grant whatever the stall does, so each slot parks them in a small queue and
// hands them out when its load reaches R.

module lsu_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  output logic         conflict,

  // slot requests from E
  input  logic [3:0]   req_valid,
  input  logic [3:0]   req_we,
  input  logic [43:0]  req_addr,
  input  logic [127:0] req_data,

  // load words in R
  input  logic [3:0]   r_load,
  output logic [127:0] load_word,

  // block-transfer port
  input  logic         bt_bank_req,
  input  logic         bt_bank_we,
  input  logic [9:0]   bt_bank_addr,
  input  logic [63:0]  bt_bank_wdata,
  output logic         bt_bank_gnt,
  output logic         bt_bank_rvalid,
  output logic [63:0]  bt_bank_rdata,

  // banks
  output logic [3:0]   bank_req,
  output logic [3:0]   bank_we,
  output logic [3:0]   bank_rmw,
  output logic [31:0]  bank_row,
  output logic [3:0]   bank_half,
  output logic [255:0] bank_wdata,
  input  logic [3:0]   bank_busy,
  input  logic [255:0] bank_rdata
);

  // X request registers
  // A request granted in a stall cycle is marked done, so that it is not made
  // again while X holds.
  logic        x_valid [4];
  logic        x_we    [4];
  logic [10:0] x_addr  [4];
  logic [31:0] x_data  [4];
  logic        x_done  [4];
  logic [3:0]  granted;

  for (genvar s = 0; s < 4; s++) begin : g_x
    always_ff @(posedge clk) begin
      if (rst) begin
        x_valid[s] <= 1'b0;
        x_done[s]  <= 1'b0;
      end else if (!stall) begin
        x_valid[s] <= req_valid[s];
        x_done[s]  <= 1'b0;
      end else begin
        x_done[s]  <= x_done[s] || granted[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!stall && req_valid[s]) begin
        x_we[s]   <= req_we[s];
        x_addr[s] <= req_addr[11*s +: 11];
        x_data[s] <= req_data[32*s +: 32];
      end
    end
  end

  // Bank arbitration
  logic [3:0] want [4];
  logic [3:0] slot_gnt [4];
  logic [3:0] bt_hit;
  logic [3:0] bt_gnt;

  always_comb begin
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 4; b++)
        want[s][b] = x_valid[s] && !x_done[s] && x_addr[s][2:1] == 2'(b);

    for (int b = 0; b < 4; b++) begin
      logic taken;

      bt_hit[b] = bt_bank_req && bt_bank_addr[1:0] == 2'(b);
      bt_gnt[b] = bt_hit[b] && !bank_busy[b];
      taken = bank_busy[b] || bt_hit[b];
      for (int s = 0; s < 4; s++) begin
        slot_gnt[s][b] = want[s][b] && !taken;
        taken = taken || want[s][b];
      end
    end

    for (int s = 0; s < 4; s++)
      granted[s] = |slot_gnt[s];
  end

  assign bt_bank_gnt = |bt_gnt;

  always_comb begin
    conflict = 1'b0;
    for (int s = 0; s < 4; s++)
      conflict = conflict || (x_valid[s] && !x_done[s] && !granted[s]);
  end

  // Request crossbar
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_req[b]              = bt_gnt[b];
      bank_we[b]               = bt_gnt[b] && bt_bank_we;
      bank_rmw[b]              = 1'b0;
      bank_row[8*b +: 8]       = {8{bt_gnt[b]}} & bt_bank_addr[9:2];
      bank_half[b]             = 1'b0;
      bank_wdata[64*b +: 64]   = {64{bt_gnt[b]}} & bt_bank_wdata;
      for (int s = 0; s < 4; s++) begin
        bank_req[b]            = bank_req[b] || slot_gnt[s][b];
        bank_rmw[b]            = bank_rmw[b] || (slot_gnt[s][b] && x_we[s]);
        bank_row[8*b +: 8]     = bank_row[8*b +: 8] | ({8{slot_gnt[s][b]}} & x_addr[s][10:3]);
        bank_half[b]           = bank_half[b] || (slot_gnt[s][b] && x_addr[s][0]);
        bank_wdata[64*b +: 64] = bank_wdata[64*b +: 64] | ({64{slot_gnt[s][b]}} & {x_data[s], x_data[s]});
      end
    end
  end

  // Read tags, two cycles behind the grant
  // The slot of a read is kept one-hot, together with its half, so that the
  // return crossbar needs no compare.
  logic [3:0] m_bt;
  logic [3:0] m_low  [4];
  logic [3:0] m_high [4];
  logic [3:0] r_bt;
  logic [3:0] r_low  [4];
  logic [3:0] r_high [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      m_bt <= '0;
      r_bt <= '0;
      for (int b = 0; b < 4; b++) begin
        m_low[b]  <= '0;
        m_high[b] <= '0;
        r_low[b]  <= '0;
        r_high[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        m_bt[b] <= bt_gnt[b] && !bt_bank_we;
        for (int s = 0; s < 4; s++) begin
          m_low[b][s]  <= slot_gnt[s][b] && !x_we[s] && !x_addr[s][0];
          m_high[b][s] <= slot_gnt[s][b] && !x_we[s] && x_addr[s][0];
        end
      end
      r_bt   <= m_bt;
      r_low  <= m_low;
      r_high <= m_high;
    end
  end

  // Return crossbar
  always_comb begin
    bt_bank_rvalid = |r_bt;
    bt_bank_rdata  = '0;
    for (int b = 0; b < 4; b++)
      bt_bank_rdata = bt_bank_rdata | ({64{r_bt[b]}} & bank_rdata[64*b +: 64]);
  end

  for (genvar s = 0; s < 4; s++) begin : g_return
    logic        arrive;
    logic [31:0] arrive_word;
    logic [31:0] queue [3];
    logic [1:0]  count;
    logic        take;
    logic        pop;
    logic        push;
    logic [1:0]  slot_in;

    // at most one bank answers a slot in a cycle
    always_comb begin
      arrive      = 1'b0;
      arrive_word = '0;
      for (int b = 0; b < 4; b++) begin
        arrive      = arrive || r_low[b][s] || r_high[b][s];
        arrive_word = arrive_word
                    | ({32{r_low[b][s]}} & bank_rdata[64*b +: 32])
                    | ({32{r_high[b][s]}} & bank_rdata[64*b + 32 +: 32]);
      end
    end

    // Return queue
    // A word that arrives while its load is not yet in R, or in R during a
    // stall, waits here. The oldest word is always at entry 0.
    assign take = r_load[s] && !stall;
    assign pop  = take && count != 2'd0;
    assign push = arrive && !(take && count == 2'd0);

    assign slot_in = count - 2'(pop);

    always_ff @(posedge clk) begin
      if (rst)
        count <= 2'd0;
      else
        count <= count + 2'(push) - 2'(pop);
    end

    always_ff @(posedge clk) begin
      if (push && slot_in == 2'd0)
        queue[0] <= arrive_word;
      else if (pop)
        queue[0] <= queue[1];
      if (push && slot_in == 2'd1)
        queue[1] <= arrive_word;
      else if (pop)
        queue[1] <= queue[2];
      if (push && slot_in == 2'd2)
        queue[2] <= arrive_word;
    end

    assign load_word[32*s +: 32] = count == 2'd0 ? arrive_word : queue[0];
  end

endmodule
