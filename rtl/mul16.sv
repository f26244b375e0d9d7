// Signed 16 x 16 multiplier over E and E2

module mul16 (
  input  logic        clk,
  input  logic        en,
  input  logic [1:0]  sel,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] p
);

  // Operand halves
  logic signed [15:0] x;
  logic        [15:0] z;

  assign x = sel[1] ? a[31:16] : a[15:0];
  assign z = sel[0] ? b[31:16] : b[15:0];

  // Stage 1 in E
  // We split z into bytes and register two 24-bit products, so that E2 holds only
  // one short add in front of the bypass.
  logic signed [8:0]  z_low;
  logic signed [7:0]  z_high;
  logic signed [23:0] low_next;
  logic signed [23:0] high_next;
  logic        [23:0] low_product;
  logic        [23:0] high_product;

  assign z_low     = {1'b0, z[7:0]};
  assign z_high    = z[15:8];
  assign low_next  = x * z_low;
  assign high_next = x * z_high;

  always_ff @(posedge clk) begin
    if (en) begin
      low_product  <= low_next;
      high_product <= high_next;
    end
  end

  // Stage 2 in E2
  assign p = {{8{low_product[23]}}, low_product} + {high_product, 8'd0};

endmodule
