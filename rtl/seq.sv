// Sequencer of the tile. In VLIW mode it fetches one bundle per cycle through F1 and
// F2, holds a bundle in D when a slot's write port would be used twice, and carries
// out slot 0's branches, HALT and ARR. ARR hands the top row over to the context
// memories: one step address per cycle goes to the top row's macros and, a cycle
// later, to each array row's, and fetch resumes after the last step. The stall is
// formed here and freezes every stage, while the memories read their last address
// again so that the word on their output comes back when the stall ends.
//
// In the 1 GHz grade (EARLY_CTX) every context macro is read a cycle earlier and its
// word is held in a register in ctx_mem. The top row's macros then take the next
// value of the step address, and the array rows' macros take top_ctx_addr. Steps,
// stalls and every output keep the timing of the 900 MHz design.

module seq #(
  parameter int ARRAY_ROWS = 2,
  parameter bit EARLY_CTX = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,

  // control and status
  input  logic                    start,
  input  logic [8:0]              entry,
  output logic                    busy,
  output logic                    array_mode,
  output logic                    halted,
  output logic [31:0]             cycles,
  output logic [31:0]             ops,
  output logic [31:0]             stalls,
  output logic [8:0]              pc,

  // instruction fetch
  output logic                    fetch_en,
  output logic [8:0]              fetch_addr,
  input  logic [127:0]            bundle,
  input  logic                    bt_mem_req,

  // top row
  output logic                    d_valid,
  output logic                    d_array,
  output logic [127:0]            d_bundle,
  output logic                    hold,
  input  logic [3:0]              d_collide,
  input  logic [31:0]             branch_ra,
  input  logic [31:0]             arr_ra,
  input  logic [15:0]             arr_count,
  input  logic [3:0]              e_active,

  // stall
  input  logic                    conflict,
  output logic                    stall,

  // context memories and array rows
  output logic                    top_ctx_en,
  output logic [7:0]              top_ctx_addr,
  output logic                    early_ctx_en,
  output logic [7:0]              early_ctx_addr,
  output logic [ARRAY_ROWS-1:0]   row_ctx_en,
  output logic [8*ARRAY_ROWS-1:0] row_ctx_addr,
  output logic [ARRAY_ROWS-1:0]   row_exec,
  input  logic [4*ARRAY_ROWS-1:0] array_op
);

  localparam logic [5:0] OP_HALT = 6'h10;
  localparam logic [5:0] OP_BR   = 6'h11;
  localparam logic [5:0] OP_BNZ  = 6'h12;
  localparam logic [5:0] OP_BZ   = 6'h13;
  localparam logic [5:0] OP_ARR  = 6'h14;

  localparam int OP_BITS = 4 * (ARRAY_ROWS + 1);

  // Stall
  // A block-transfer access took an instruction or context macro in the last
  // cycle, so the word that macro should show now was never read.
  logic bt_stall;

  always_ff @(posedge clk) begin
    if (rst)
      bt_stall <= 1'b0;
    else
      bt_stall <= bt_mem_req && busy;
  end

  assign stall = conflict || bt_stall;

  // Fetch
  // While the front end is frozen the macro reads the address it read last, which
  // is F2's, so that F2's bundle is on its output again when D moves on.
  logic         f1_valid;
  logic [8:0]   f1_pc;
  logic         f2_valid;
  logic [8:0]   f2_pc;
  logic         bundle_valid;
  logic [127:0] bundle_q;
  logic [8:0]   d_pc;
  logic [8:0]   resume_pc;
  logic         last_en;
  logic [8:0]   last_addr;
  logic         freeze;

  assign freeze = stall || hold;

  assign fetch_en   = freeze ? last_en : f1_valid;
  assign fetch_addr = freeze ? last_addr : f1_pc;

  always_ff @(posedge clk) begin
    if (rst)
      last_en <= 1'b0;
    else
      last_en <= fetch_en;
  end

  always_ff @(posedge clk) begin
    last_addr <= fetch_addr;
  end

  // Slot 0 control
  logic [5:0] op0;
  logic       issue;
  logic       ra_zero;
  logic       taken;
  logic       do_branch;
  logic       do_halt;
  logic       do_arr;
  logic       flush;
  logic       start_now;
  logic       return_now;
  logic       arr_active;
  logic       row_last;

  assign op0     = bundle_q[31:26];
  assign issue   = bundle_valid && !freeze;
  assign ra_zero = branch_ra == 32'd0;
  assign taken   = op0 == OP_BR || (op0 == OP_BNZ && !ra_zero) || (op0 == OP_BZ && ra_zero);

  assign do_branch  = issue && taken;
  assign do_halt    = issue && op0 == OP_HALT;
  assign do_arr     = issue && op0 == OP_ARR;
  assign flush      = do_branch || do_halt || do_arr;
  assign start_now  = start && !busy;
  assign return_now = row_last && !stall;

  assign hold = !arr_active && |d_collide;

  // Front-end valids
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid     <= 1'b0;
      f2_valid     <= 1'b0;
      bundle_valid <= 1'b0;
    end else if (start_now || return_now) begin
      f1_valid     <= 1'b1;
    end else if (flush) begin
      f1_valid     <= do_branch;
      f2_valid     <= 1'b0;
      bundle_valid <= 1'b0;
    end else if (!freeze) begin
      f2_valid     <= f1_valid;
      bundle_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now)
      f1_pc <= entry;
    else if (return_now)
      f1_pc <= resume_pc;
    else if (do_branch)
      f1_pc <= bundle_q[8:0];
    else if (!freeze && f1_valid)
      f1_pc <= f1_pc + 9'd1;
  end

  // A bundle behind a taken branch may still be loaded here, because its valid is
  // cleared. That keeps the branch decision off the enables of these registers.
  always_ff @(posedge clk) begin
    if (!freeze) begin
      f2_pc <= f1_pc;
      d_pc  <= f2_pc;
    end
    if (!freeze && f2_valid)
      bundle_q <= bundle;
    if (do_arr)
      resume_pc <= d_pc + 9'd1;
  end

  // PC register
  always_ff @(posedge clk) begin
    if (rst)
      pc <= 9'd0;
    else if (bundle_valid)
      pc <= d_pc;
  end

  // Busy, HALT and drain
  // HALT waits five unstalled cycles, the W cycle of a load in its own bundle.
  logic [2:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy   <= 1'b0;
      drain  <= 3'd0;
      halted <= 1'b0;
    end else begin
      halted <= 1'b0;
      if (start_now)
        busy <= 1'b1;
      if (do_halt) begin
        drain <= 3'd5;
      end else if (drain != 3'd0 && !stall) begin
        drain <= drain - 3'd1;
        if (drain == 3'd1) begin
          busy   <= 1'b0;
          halted <= 1'b1;
        end
      end
    end
  end

  // Array sequencing
  logic        e_arr;
  logic        step_valid;
  logic [7:0]  step_addr;
  logic [7:0]  end_addr;
  logic [7:0]  lstart;
  logic [7:0]  lend;
  logic [15:0] passes;
  logic        loop_back;
  logic        last_step;

  assign loop_back = step_addr == lend && passes != 16'd0;
  assign last_step = step_addr == end_addr && !loop_back;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_arr      <= 1'b0;
      arr_active <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      if (do_arr) begin
        e_arr      <= 1'b1;
        arr_active <= 1'b1;
      end else if (e_arr && !stall) begin
        e_arr      <= 1'b0;
        step_valid <= 1'b1;
      end else if (step_valid && !stall && last_step) begin
        step_valid <= 1'b0;
      end
      if (return_now)
        arr_active <= 1'b0;
    end
  end

  // ARR is in E here, with ra and rb in slot 0's operand registers.
  always_ff @(posedge clk) begin
    if (e_arr && !stall) begin
      step_addr <= arr_ra[7:0];
      end_addr  <= arr_ra[15:8];
      lstart    <= arr_ra[23:16];
      lend      <= arr_ra[31:24];
      passes    <= arr_count == 16'd0 ? 16'd0 : arr_count - 16'd1;
    end else if (step_valid && !stall) begin
      step_addr <= loop_back ? lstart : step_addr + 8'd1;
      if (loop_back)
        passes <= passes - 16'd1;
    end
  end

  // Context addresses
  // Each row's macros get the address one cycle after the top row's. In a stall
  // every macro reads its last address again.
  logic       top_en_q;
  logic [7:0] top_addr_q;
  logic       top_last;

  assign top_ctx_en   = stall ? top_en_q : step_valid;
  assign top_ctx_addr = stall ? top_addr_q : step_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      top_en_q <= 1'b0;
      top_last <= 1'b0;
      row_last <= 1'b0;
    end else begin
      top_en_q <= top_ctx_en;
      if (!stall) begin
        top_last <= step_valid && last_step;
        row_last <= top_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    top_addr_q <= top_ctx_addr;
  end

  for (genvar r = 0; r < ARRAY_ROWS; r++) begin : g_row
    logic       en_q;
    logic [7:0] addr_q;

    assign row_ctx_en[r]          = stall ? en_q : top_en_q;
    assign row_ctx_addr[8*r +: 8] = stall ? addr_q : top_addr_q;
    assign row_exec[r]            = en_q && !stall;

    always_ff @(posedge clk) begin
      if (rst)
        en_q <= 1'b0;
      else
        en_q <= row_ctx_en[r];
    end

    always_ff @(posedge clk) begin
      addr_q <= row_ctx_addr[8*r +: 8];
    end
  end

  // Early context read
  // The top row's macros read the step that the step registers load at the end of
  // this cycle, which in a stall is the step they hold.
  if (EARLY_CTX) begin : g_early
    always_comb begin
      if (rst)
        early_ctx_en = 1'b0;
      else if (do_arr)
        early_ctx_en = step_valid;
      else if (e_arr && !stall)
        early_ctx_en = 1'b1;
      else if (step_valid && !stall && last_step)
        early_ctx_en = 1'b0;
      else
        early_ctx_en = step_valid;
    end

    always_comb begin
      if (e_arr && !stall)
        early_ctx_addr = arr_ra[7:0];
      else if (step_valid && !stall)
        early_ctx_addr = loop_back ? lstart : step_addr + 8'd1;
      else
        early_ctx_addr = step_addr;
    end
  end else begin : g_late
    assign early_ctx_en   = 1'b0;
    assign early_ctx_addr = 8'd0;
  end

  // Top row D stage
  assign d_valid  = arr_active ? top_en_q : bundle_valid;
  assign d_array  = arr_active;
  assign d_bundle = bundle_q;

  // Counters
  // Operations are added one cycle late, which is seen only while the array runs.
  logic [OP_BITS-1:0] op_bits;
  logic [4:0]         op_count;

  always_comb begin
    op_count = 5'd0;
    for (int i = 0; i < OP_BITS; i++)
      op_count = op_count + 5'(op_bits[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles  <= 32'd0;
      ops     <= 32'd0;
      stalls  <= 32'd0;
      op_bits <= '0;
    end else begin
      op_bits <= (arr_active && !stall) ? {array_op, e_active} : '0;
      if (do_arr) begin
        cycles <= 32'd0;
        ops    <= 32'd0;
        stalls <= 32'd0;
      end else begin
        ops <= ops + 32'(op_count);
        if (arr_active) begin
          cycles <= cycles + 32'd1;
          stalls <= stalls + 32'(stall);
        end
      end
    end
  end

  assign array_mode = arr_active;

endmodule
