// Instruction memory, two macros of 256 bundles

module imem (
  input  logic         clk,
  input  logic         fetch_en,
  input  logic [8:0]   fetch_addr,
  input  logic         bt_req,
  input  logic         bt_we,
  input  logic [9:0]   bt_addr,
  input  logic [127:0] bt_wdata,
  output logic [127:0] bundle,
  output logic [63:0]  bt_rdata
);

  // Port requests
  // A block transfer takes only the macro that it addresses, and a fetch from the
  // other macro goes on in the same cycle.
  logic [1:0] bt_take;
  logic [1:0] fetch_take;
  logic [1:0] enable;
  logic [1:0] write;
  logic [7:0] addr [2];

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign bt_take[m]    = bt_req && bt_addr[9] == 1'(m);
    assign fetch_take[m] = fetch_en && fetch_addr[8] == 1'(m);
    assign enable[m]     = bt_take[m] || fetch_take[m];
    assign write[m]      = bt_take[m] && bt_we;
    assign addr[m]       = bt_take[m] ? bt_addr[8:1] : fetch_addr[7:0];
  end

  // Macros
  logic [127:0] rd_out [2];

  fakeram_256x128 u_ram0 (
    .rd_out  (rd_out[0]),
    .addr_in (addr[0]),
    .we_in   (write[0]),
    .wd_in   (bt_wdata),
    .clk     (clk),
    .ce_in   (enable[0])
  );

  fakeram_256x128 u_ram1 (
    .rd_out  (rd_out[1]),
    .addr_in (addr[1]),
    .we_in   (write[1]),
    .wd_in   (bt_wdata),
    .clk     (clk),
    .ce_in   (enable[1])
  );

  // Output selects, registered with the read
  logic         fetch_macro;
  logic         bt_macro;
  logic         bt_half;
  logic [127:0] bt_word;

  always_ff @(posedge clk) begin
    fetch_macro <= fetch_addr[8];
    bt_macro    <= bt_addr[9];
    bt_half     <= bt_addr[0];
  end

  assign bundle   = rd_out[fetch_macro];
  assign bt_word  = rd_out[bt_macro];
  assign bt_rdata = bt_half ? bt_word[127:64] : bt_word[63:0];

endmodule
