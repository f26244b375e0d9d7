// Signed 16 x 16 multiplier over E and E2, radix-4 Booth with a carry-save tree.
// In E we recode z into eight Booth digits, form their partial products of x and
// reduce the nine rows to a sum and a carry word with four levels of 3:2 adders.
// Only the low byte is added in E. Its carry and the upper 24 bits of both words
// are registered, so E2 holds one add of two operands, as in the released design.

module mul16_booth (
  input  logic        clk,
  input  logic        en,
  input  logic [1:0]  sel,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] p
);

  localparam int LOW = 8;

  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second,
                                           input logic [31:0] third);
    return {((first & second) | (first & third) | (second & third)) << 1, first ^ second ^ third};
  endfunction

  // Booth digits of both halves of b
  // Both halves are recoded and sel[0] picks the digits, which keeps the recoding
  // off the path from sel.
  logic [1:0][16:0] b_pairs;
  logic [1:0][7:0]  b_one;
  logic [1:0][7:0]  b_two;
  logic [1:0][7:0]  b_flip;
  logic [1:0][7:0]  b_negative;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign b_pairs[h] = {b[16*h +: 16], 1'b0};

    for (genvar i = 0; i < 8; i++) begin : g_digit
      assign b_one[h][i]      = b_pairs[h][2*i+1] ^ b_pairs[h][2*i];
      assign b_two[h][i]      = (b_pairs[h][2*i+2] & ~b_pairs[h][2*i+1] & ~b_pairs[h][2*i])
                              | (~b_pairs[h][2*i+2] & b_pairs[h][2*i+1] & b_pairs[h][2*i]);
      assign b_flip[h][i]     = b_pairs[h][2*i+2];
      assign b_negative[h][i] = b_pairs[h][2*i+2] & ~(b_pairs[h][2*i+1] & b_pairs[h][2*i]);
    end
  end

  logic [15:0] x;
  logic [7:0]  one;
  logic [7:0]  two;
  logic [7:0]  flip;
  logic [7:0]  negative;

  assign x        = sel[1] ? a[31:16] : a[15:0];
  assign one      = b_one[sel[0]];
  assign two      = b_two[sel[0]];
  assign flip     = b_flip[sel[0]];
  assign negative = b_negative[sel[0]];

  // Partial products
  // Each row holds its digit times x from bit 2i, with the sign bit inverted and a
  // one above it, so no row needs sign extension. Row 0 takes the rest of that
  // constant as {~s, s, s}. The +1 of a negative digit sits in the next row, two
  // bits below its product, and the last one in a row of its own. x is inverted
  // before the select to keep the XOR off the digit's path, so a digit of -0
  // (z bits 111) gives 0 and adds no 1.
  logic [8:0][31:0] rows;

  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic [16:0] x_flipped;
    logic [16:0] partial;

    assign x_flipped = {x[15], x} ^ {17{flip[i]}};
    assign partial   = ({17{one[i]}} & x_flipped) | ({17{two[i]}} & {x_flipped[15:0], flip[i]});

    if (i == 0) begin : g_first
      assign rows[0] = {13'd0, ~partial[16], partial[16], partial[16], partial[15:0]};
    end else begin : g_next
      assign rows[i] = 32'({1'b1, ~partial[16], partial[15:0], 1'b0, negative[i-1]}) << (2*i - 2);
    end
  end

  assign rows[8] = 32'(negative[7]) << 14;

  // Carry-save tree
  // Carries out of bit 31 are dropped, as the product is taken modulo 2^32.
  logic [5:0][31:0] level1;
  logic [3:0][31:0] level2;
  logic [2:0][31:0] level3;
  logic [31:0]      sum;
  logic [31:0]      carry;

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2]              = level2[3];

  assign {carry, sum} = compress(level3[0], level3[1], level3[2]);

  // Stage 1 in E
  logic [LOW:0]   low_next;
  logic [LOW-1:0] low_product;
  logic           low_carry;
  logic [31:LOW]  high_sum;
  logic [31:LOW]  high_carry;

  assign low_next = {1'b0, sum[LOW-1:0]} + {1'b0, carry[LOW-1:0]};

  always_ff @(posedge clk) begin
    if (en) begin
      low_product <= low_next[LOW-1:0];
      low_carry   <= low_next[LOW];
      high_sum    <= sum[31:LOW];
      high_carry  <= carry[31:LOW];
    end
  end

  // Stage 2 in E2
  // The carry from the low byte enters below bit 0 of an add one bit wider, so the
  // adder keeps two operands.
  assign p[31:LOW]  = (32-LOW)'(({high_sum, 1'b1} + {high_carry, low_carry}) >> 1);
  assign p[LOW-1:0] = low_product;

endmodule
