// Context memory of one unit

module ctx_mem (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        bt_req,
  input  logic        bt_we,
  input  logic [7:0]  bt_addr,
  input  logic [31:0] bt_wdata,
  output logic [31:0] rdata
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

endmodule
