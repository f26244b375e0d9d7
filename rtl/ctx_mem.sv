// Context memory of one unit
//
// In the 1 GHz grade (EARLY_CTX) the macro is read a cycle early and the unit takes
// its word from a register, which loads in every cycle that is not stalled and holds
// in a stall. Block-transfer writes that the 900 MHz read would still have seen are
// copied into the register, and block-transfer reads return the macro's output.

module ctx_mem #(
  parameter bit EARLY_CTX = 1'b0
) (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // read by the word register of the 1 GHz grade alone
  input  logic        stall,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        bt_req,
  input  logic        bt_we,
  input  logic [7:0]  bt_addr,
  input  logic [31:0] bt_wdata,
  output logic [31:0] rdata,
  output logic [31:0] word
);

  logic [7:0] addr;
  logic       write;
  logic       enable;

  // a block transfer takes the port in its cycle
  assign addr   = bt_req ? bt_addr : rd_addr;
  assign write  = bt_req && bt_we;
  assign enable = bt_req || rd_en;

  fakeram7_256x32 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (bt_wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

  // Word register
  if (EARLY_CTX) begin : g_early
    logic [7:0]  read_addr;
    logic [7:0]  word_addr;
    logic        late_write;
    logic [7:0]  late_addr;
    logic [31:0] late_data;
    logic [31:0] q;

    // A write is copied into the register one cycle late, in the stall that every
    // block-transfer access to a busy tile brings, so that the block-transfer head
    // logic ends at a register here. By then the register holds the word that was
    // on the macro's output when the write came, or the word it held through a
    // stall, and the 900 MHz read of either comes after the write.
    always_ff @(posedge clk) begin
      read_addr  <= rd_addr;
      late_write <= write;
      late_addr  <= bt_addr;
      late_data  <= bt_wdata;
      if (!stall)
        word_addr <= read_addr;
      if (late_write && late_addr == word_addr)
        q <= late_data;
      else if (!stall)
        q <= rdata;
    end

    assign word = q;
  end else begin : g_direct
    assign word = rdata;
  end

endmodule
