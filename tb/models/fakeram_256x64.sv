// Model of the fakeram_256x64 SRAM macro with plain writes

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;

      // A write that may have happened at an unknown place spoils every word.
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
      end
    end
  end

endmodule
