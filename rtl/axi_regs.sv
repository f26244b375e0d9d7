// AXI4-Lite slave and the tile's control registers. The AW, W and AR channels run on
// clk_axi, each with a registered ready and a two-entry buffer whose head may be the
// beat that arrived at the last edge. One access at a time is chosen from the heads and
// performed on the registers, which run on clk, in the core cycle after the clk_axi
// edge. Its result waits on clk and goes into B or R at the next clk_axi edge.

module axi_regs #(
  parameter int ARRAY_ROWS = 2,
  parameter int METAL_REV = 0
) (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        aclk_edge,
  input  logic        core_rst,
  input  logic        core_rdy_n,
  input  logic        axi_rst,
  input  logic        axi_rdy_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // Accesses are word-wide, so the two low address bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        start,
  output logic [8:0]  entry,
  input  logic        busy,
  input  logic        array_mode,
  input  logic        halted,
  input  logic [31:0] cycles,
  input  logic [31:0] ops,
  input  logic [31:0] stalls,
  input  logic [8:0]  pc,
  output logic        done,
  output logic        irq
);

  // Register words (byte offset / 4)
  localparam logic [9:0] REG_CTRL = 10'd0;
  localparam logic [9:0] REG_STATUS = 10'd1;
  localparam logic [9:0] REG_ENTRY = 10'd2;
  localparam logic [9:0] REG_IRQ_EN = 10'd3;
  localparam logic [9:0] REG_CYCLES = 10'd4;
  localparam logic [9:0] REG_OPS = 10'd5;
  localparam logic [9:0] REG_STALLS = 10'd6;
  localparam logic [9:0] REG_PC = 10'd7;
  localparam logic [9:0] REG_SCRATCH = 10'd8;
  localparam logic [9:0] REG_ID = 10'd9;

  localparam logic [31:0] ID_VALUE = 32'h4347_0000 | (32'(METAL_REV) << 8) | 32'(ARRAY_ROWS);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        request_block;
  logic        write_turn;
  logic        read_turn;

  logic        aw_valid_in;
  logic [9:0]  aw_word_in;
  logic        aw_ready;
  logic        aw_ready_last;
  logic        aw_arrived;
  logic [1:0]  aw_count;
  logic [1:0]  aw_count_next;
  logic [1:0]  aw_pending;
  logic [9:0]  aw_slot0;
  logic [9:0]  aw_slot1;
  logic        aw_head_valid;
  logic [9:0]  aw_head;

  logic        w_valid_in;
  logic [35:0] w_beat_in;
  logic        w_ready;
  logic        w_ready_last;
  logic        w_arrived;
  logic [1:0]  w_count;
  logic [1:0]  w_count_next;
  logic [35:0] w_slot0;
  logic [35:0] w_slot1;
  logic        w_head_valid;
  logic [35:0] w_head;
  logic [31:0] w_head_data;
  logic [3:0]  w_head_strb;

  // AR entries carry, above the word address, how many accepted writes are older
  logic        ar_valid_in;
  logic [9:0]  ar_word_in;
  logic        ar_ready;
  logic        ar_ready_last;
  logic        ar_arrived;
  logic [1:0]  ar_count;
  logic [1:0]  ar_count_next;
  logic [11:0] ar_entry_in;
  logic [11:0] ar_slot0;
  logic [11:0] ar_slot1;
  logic [11:0] ar_slot0_next;
  logic [11:0] ar_slot1_next;
  logic        ar_head_valid;
  logic [11:0] ar_head;

  logic        write_ready;
  logic        read_ready;
  logic        read_older;

  logic        b_valid;
  logic [1:0]  b_resp;
  logic        r_valid;
  logic [31:0] r_data;
  logic [1:0]  r_resp;

  logic        perform;
  logic [9:0]  word;
  logic        listed;
  logic        writable;
  logic        access_error;
  logic [31:0] read_value;
  logic        reg_write;
  logic        status_write;
  logic        clear_done;
  logic        clear_irq;
  logic [31:0] read_data;
  logic        access_failed;

  logic        start_pulse;
  logic [8:0]  entry_bits;
  logic        irq_enable;
  logic [31:0] scratch;
  logic        done_bit;
  logic        irq_bit;
  logic        start_lost;
  logic        clear_lost;
  logic        lost_bit;
  logic        irq_lost_enable;

  assign request_block = axi_rdy_n || core_rdy_n;

  // AW channel
  always_ff @(posedge clk_axi) begin
    aw_valid_in <= s_axi_awvalid;
    aw_word_in <= s_axi_awaddr[11:2];
    aw_ready_last <= aw_ready;
  end

  assign aw_arrived = aw_valid_in && aw_ready_last;
  assign aw_pending = aw_count + 2'(aw_arrived);
  assign aw_count_next = aw_pending - 2'(write_turn);
  assign aw_head_valid = aw_count != 2'd0 || aw_arrived;
  assign aw_head = aw_count != 2'd0 ? aw_slot0 : aw_word_in;

  always_ff @(posedge clk_axi) begin
    if (axi_rst)
      aw_count <= 2'd0;
    else
      aw_count <= aw_count_next;
    aw_ready <= !request_block && (aw_count_next == 2'd0 || (aw_count_next == 2'd1 && !aw_ready));
  end

  always_ff @(posedge clk_axi) begin
    if (write_turn)
      aw_slot0 <= aw_count == 2'd2 ? aw_slot1 : aw_word_in;
    else if (aw_count == 2'd0)
      aw_slot0 <= aw_word_in;
    if (write_turn || aw_count != 2'd2)
      aw_slot1 <= aw_word_in;
  end

  // W channel
  always_ff @(posedge clk_axi) begin
    w_valid_in <= s_axi_wvalid;
    w_beat_in <= {s_axi_wstrb, s_axi_wdata};
    w_ready_last <= w_ready;
  end

  assign w_arrived = w_valid_in && w_ready_last;
  assign w_count_next = w_count + 2'(w_arrived) - 2'(write_turn);
  assign w_head_valid = w_count != 2'd0 || w_arrived;
  assign w_head = w_count != 2'd0 ? w_slot0 : w_beat_in;
  assign w_head_data = w_head[31:0];
  assign w_head_strb = w_head[35:32];

  always_ff @(posedge clk_axi) begin
    if (axi_rst)
      w_count <= 2'd0;
    else
      w_count <= w_count_next;
    w_ready <= !request_block && (w_count_next == 2'd0 || (w_count_next == 2'd1 && !w_ready));
  end

  always_ff @(posedge clk_axi) begin
    if (write_turn)
      w_slot0 <= w_count == 2'd2 ? w_slot1 : w_beat_in;
    else if (w_count == 2'd0)
      w_slot0 <= w_beat_in;
    if (write_turn || w_count != 2'd2)
      w_slot1 <= w_beat_in;
  end

  // AR channel
  always_ff @(posedge clk_axi) begin
    ar_valid_in <= s_axi_arvalid;
    ar_word_in <= s_axi_araddr[11:2];
    ar_ready_last <= ar_ready;
  end

  // A write accepted at the same edge as a read counts as older.
  assign ar_entry_in = {aw_pending, ar_word_in};
  assign ar_arrived = ar_valid_in && ar_ready_last;
  assign ar_count_next = ar_count + 2'(ar_arrived) - 2'(read_turn);
  assign ar_head_valid = ar_count != 2'd0 || ar_arrived;
  assign ar_head = ar_count != 2'd0 ? ar_slot0 : ar_entry_in;

  always_comb begin
    if (read_turn)
      ar_slot0_next = ar_count == 2'd2 ? ar_slot1 : ar_entry_in;
    else if (ar_count == 2'd0)
      ar_slot0_next = ar_entry_in;
    else
      ar_slot0_next = ar_slot0;
    if (read_turn || ar_count != 2'd2)
      ar_slot1_next = ar_entry_in;
    else
      ar_slot1_next = ar_slot1;

    // A write taken now is the oldest one pending, so every read that still
    // counts an older write counts it.
    if (write_turn && ar_slot0_next[11:10] != 2'd0)
      ar_slot0_next[11:10] = ar_slot0_next[11:10] - 2'd1;
    if (write_turn && ar_slot1_next[11:10] != 2'd0)
      ar_slot1_next[11:10] = ar_slot1_next[11:10] - 2'd1;
  end

  always_ff @(posedge clk_axi) begin
    if (axi_rst)
      ar_count <= 2'd0;
    else
      ar_count <= ar_count_next;
    ar_ready <= !request_block && (ar_count_next == 2'd0 || (ar_count_next == 2'd1 && !ar_ready));
    ar_slot0 <= ar_slot0_next;
    ar_slot1 <= ar_slot1_next;
  end

  // Access choice
  // A read may pass a write whose data have not arrived, and a write may pass a
  // read held up by R, so that neither channel waits on the other.
  assign write_ready = aw_head_valid && w_head_valid && !b_valid;
  assign read_ready = ar_head_valid && !r_valid;
  assign read_older = ar_head[11:10] == 2'd0;
  assign write_turn = !axi_rst && write_ready && !(read_ready && read_older);
  assign read_turn = !axi_rst && read_ready && (read_older || !write_ready);

  // Register access on clk
  assign perform = !aclk_edge && (write_turn || read_turn);
  assign word = write_turn ? aw_head : ar_head[9:0];

  always_comb begin
    listed = 1'b1;
    writable = 1'b1;
    read_value = 32'd0;
    case (word)
      REG_CTRL: read_value = 32'd0;
      REG_STATUS: read_value = {27'd0, lost_bit, array_mode, irq_bit, done_bit, busy};
      REG_ENTRY: read_value = {23'd0, entry_bits};
      REG_IRQ_EN: read_value = {30'd0, irq_lost_enable, irq_enable};
      REG_CYCLES: begin
        read_value = cycles;
        writable = 1'b0;
      end
      REG_OPS: begin
        read_value = ops;
        writable = 1'b0;
      end
      REG_STALLS: begin
        read_value = stalls;
        writable = 1'b0;
      end
      REG_PC: begin
        read_value = {23'd0, pc};
        writable = 1'b0;
      end
      REG_SCRATCH: read_value = scratch;
      REG_ID: begin
        read_value = ID_VALUE;
        writable = 1'b0;
      end
      default: listed = 1'b0;
    endcase
  end

  assign access_error = core_rst || !listed || (write_turn && !writable);
  assign reg_write = perform && write_turn && !access_error;
  assign status_write = reg_write && word == REG_STATUS && w_head_strb[0];
  assign clear_done = status_write && w_head_data[1];
  assign clear_irq = status_write && w_head_data[2];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_pulse <= 1'b0;
      entry_bits <= 9'd0;
      irq_enable <= 1'b0;
      scratch <= 32'd0;
      done_bit <= 1'b0;
      irq_bit <= 1'b0;
    end else begin
      start_pulse <= reg_write && word == REG_CTRL && w_head_strb[0] && w_head_data[0] && !busy;
      if (reg_write && word == REG_ENTRY && w_head_strb[0])
        entry_bits[7:0] <= w_head_data[7:0];
      if (reg_write && word == REG_ENTRY && w_head_strb[1])
        entry_bits[8] <= w_head_data[8];
      if (reg_write && word == REG_IRQ_EN && w_head_strb[0])
        irq_enable <= w_head_data[0];
      for (int b = 0; b < 4; b++) begin
        if (reg_write && word == REG_SCRATCH && w_head_strb[b])
          scratch[8*b +: 8] <= w_head_data[8*b +: 8];
      end
      done_bit <= halted || (done_bit && !clear_done);
      irq_bit <= (halted && irq_enable) || (start_lost && irq_lost_enable) || (irq_bit && !clear_irq);
    end
  end

  // LOST and its interrupt enable
  // They exist only in the metal-fix revision, which builds them from spare cells,
  // so the base and the second revision keep the registers they were laid out with.
  assign start_lost = reg_write && word == REG_CTRL && w_head_strb[0] && w_head_data[0] && busy;
  assign clear_lost = status_write && w_head_data[4];

  if (METAL_REV != 0) begin : g_lost
    always_ff @(posedge clk) begin
      if (core_rst) begin
        lost_bit <= 1'b0;
        irq_lost_enable <= 1'b0;
      end else begin
        lost_bit <= start_lost || (lost_bit && !clear_lost);
        if (reg_write && word == REG_IRQ_EN && w_head_strb[0])
          irq_lost_enable <= w_head_data[1];
      end
    end
  end else begin : g_no_lost
    assign lost_bit = 1'b0;
    assign irq_lost_enable = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= access_error ? 32'd0 : read_value;
      access_failed <= access_error;
    end
  end

  // B and R
  always_ff @(posedge clk_axi) begin
    if (axi_rst)
      b_valid <= 1'b0;
    else if (!b_valid || s_axi_bready)
      b_valid <= write_turn;
    if (!b_valid || s_axi_bready)
      b_resp <= access_failed ? RESP_SLVERR : RESP_OKAY;
  end

  always_ff @(posedge clk_axi) begin
    if (axi_rst)
      r_valid <= 1'b0;
    else if (!r_valid || s_axi_rready)
      r_valid <= read_turn;
    if (!r_valid || s_axi_rready) begin
      r_data <= read_data;
      r_resp <= access_failed ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign s_axi_awready = aw_ready;
  assign s_axi_wready = w_ready;
  assign s_axi_arready = ar_ready;
  assign s_axi_bvalid = b_valid;
  assign s_axi_bresp = b_resp;
  assign s_axi_rvalid = r_valid;
  assign s_axi_rdata = r_data;
  assign s_axi_rresp = r_resp;

  assign start = start_pulse;
  assign entry = entry_bits;
  assign done = done_bit;
  assign irq = irq_bit;

endmodule
