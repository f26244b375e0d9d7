// One scratchpad bank: a 256 x 64 macro, the store's read-modify-write and the
// bank read register. A store reads its word when granted and writes the merged
// word in the next cycle, which the crossbar sees as busy and grants to no one
// else. Reads reach the read register two cycles after their grant.

module spm_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        we,
  input  logic        rmw,
  input  logic [7:0]  row,
  input  logic        half,
  input  logic [63:0] wdata,
  output logic        busy,
  output logic [63:0] rdata
);

  logic        merge_q;
  logic [7:0]  merge_row;
  logic        merge_half;
  logic [31:0] merge_data;
  logic        read_q;
  logic [63:0] rdata_q;
  logic [63:0] ram_rdata;
  logic [63:0] merged;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // Merged write
  assign merged = merge_half ? {merge_data, ram_rdata[31:0]} : {ram_rdata[63:32], merge_data};

  assign ram_ce    = merge_q || req;
  assign ram_we    = merge_q || (req && we);
  assign ram_addr  = merge_q ? merge_row : row;
  assign ram_wdata = merge_q ? merged : wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      merge_q <= req && rmw;
      read_q  <= req && !we && !rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (req && rmw) begin
      merge_row  <= row;
      merge_half <= half;
      merge_data <= wdata[31:0];
    end
  end

  // Bank read register
  always_ff @(posedge clk) begin
    if (read_q)
      rdata_q <= ram_rdata;
  end

  assign busy  = merge_q;
  assign rdata = rdata_q;

endmodule
