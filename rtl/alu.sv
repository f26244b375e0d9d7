// ALU of every unit, top row and array rows alike. All functions are computed side
// by side and a one-hot decode of func picks the result, so func can arrive late.
// The adders carry an extra bit between the lanes that passes the carry for scalar
// work and cuts or forces it for 2 x 16-bit work, and every compare comes from the
// sign bits of these adders rather than from a second carry chain.

module alu (
  input  logic [4:0]  func,
  input  logic        simd,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // Lane-split adders
  // Bit 16 of each wide sum is the lane gap and is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] sum_wide;
  logic [32:0] diff_wide;
  logic [32:0] rdiff_wide;
  logic [32:0] low_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] sum;
  logic [31:0] diff;
  logic [31:0] rdiff;
  logic [1:0]  low_sign;

  assign sum_wide   = {a[31:16], !simd, a[15:0]} + {b[31:16], 1'b0, b[15:0]};
  assign diff_wide  = {a[31:16], 1'b1, a[15:0]} + {~b[31:16], simd, ~b[15:0]} + 33'd1;
  assign rdiff_wide = {b[31:16], 1'b1, b[15:0]} + {~a[31:16], simd, ~a[15:0]} + 33'd1;

  // a minus the CLIP low bound ~b, which is a + b + 1
  assign low_wide   = {a[31:16], 1'b1, a[15:0]} + {b[31:16], simd, b[15:0]} + 33'd1;

  assign sum      = {sum_wide[32:17], sum_wide[15:0]};
  assign diff     = {diff_wide[32:17], diff_wide[15:0]};
  assign rdiff    = {rdiff_wide[32:17], rdiff_wide[15:0]};
  assign low_sign = {low_wide[32], low_wide[15]};

  // Compares per lane
  logic [1:0] a_sign;
  logic [1:0] b_sign;
  logic [1:0] lt_signed;
  logic [1:0] lt_unsigned;
  logic [1:0] gt_signed;
  logic [1:0] below_low;
  logic [1:0] lt_s;
  logic [1:0] lt_u;
  logic [1:0] gt_s;
  logic [1:0] below;
  logic [1:0] b_negative;

  assign a_sign = {a[31], a[15]};
  assign b_sign = {b[31], b[15]};

  for (genvar l = 0; l < 2; l++) begin : g_compare
    logic differ;

    assign differ         = a_sign[l] ^ b_sign[l];
    assign lt_signed[l]   = differ ? a_sign[l] : diff[16*l + 15];
    assign lt_unsigned[l] = differ ? b_sign[l] : diff[16*l + 15];
    assign gt_signed[l]   = differ ? b_sign[l] : rdiff[16*l + 15];
    assign below_low[l]   = differ ? low_sign[l] : a_sign[l];
  end

  // scalar work decides both lanes from the top bits
  assign lt_s       = {lt_signed[1], simd ? lt_signed[0] : lt_signed[1]};
  assign lt_u       = {lt_unsigned[1], simd ? lt_unsigned[0] : lt_unsigned[1]};
  assign gt_s       = {gt_signed[1], simd ? gt_signed[0] : gt_signed[1]};
  assign below      = {below_low[1], simd ? below_low[0] : below_low[1]};
  assign b_negative = {b_sign[1], simd ? b_sign[0] : b_sign[1]};

  // Shifts
  logic [31:0] sll;
  logic [31:0] srl;
  logic [31:0] sra;

  always_comb begin
    if (simd) begin
      sll = {a[31:16] << b[3:0], a[15:0] << b[3:0]};
      srl = {a[31:16] >> b[3:0], a[15:0] >> b[3:0]};
      sra = {16'($signed(a[31:16]) >>> b[3:0]), 16'($signed(a[15:0]) >>> b[3:0])};
    end else begin
      sll = a << b[4:0];
      srl = a >> b[4:0];
      sra = 32'($signed(a) >>> b[4:0]);
    end
  end

  // Lane selects
  logic [31:0] min_s;
  logic [31:0] max_s;
  logic [31:0] min_u;
  logic [31:0] max_u;
  logic [31:0] absd;
  logic [31:0] clip;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [15:0] a_lane;
    logic [15:0] b_lane;

    assign a_lane = a[16*l +: 16];
    assign b_lane = b[16*l +: 16];

    assign min_s[16*l +: 16] = lt_s[l] ? a_lane : b_lane;
    assign max_s[16*l +: 16] = lt_s[l] ? b_lane : a_lane;
    assign min_u[16*l +: 16] = lt_u[l] ? a_lane : b_lane;
    assign max_u[16*l +: 16] = lt_u[l] ? b_lane : a_lane;
    assign absd[16*l +: 16]  = lt_s[l] ? rdiff[16*l +: 16] : diff[16*l +: 16];

    // with a negative b the bounds cross and the result is b
    assign clip[16*l +: 16] = below[l] ? (b_negative[l] ? b_lane : ~b_lane)
                                       : (gt_s[l] ? b_lane : a_lane);
  end

  // Half-word add
  logic [16:0] hadd;

  assign hadd = 17'($signed(a[15:0])) + 17'($signed(a[31:16]));

  // Result select
  logic [31:0] result [21];
  logic [20:0] pick;

  assign result[0]  = sum;
  assign result[1]  = diff;
  assign result[2]  = a & b;
  assign result[3]  = a | b;
  assign result[4]  = a ^ b;
  assign result[5]  = sll;
  assign result[6]  = srl;
  assign result[7]  = sra;
  assign result[8]  = {15'd0, simd && lt_s[1], 15'd0, lt_s[0]};
  assign result[9]  = {15'd0, simd && lt_u[1], 15'd0, lt_u[0]};
  assign result[10] = min_s;
  assign result[11] = max_s;
  assign result[12] = min_u;
  assign result[13] = max_u;
  assign result[14] = absd;
  assign result[15] = clip;
  assign result[16] = a;
  assign result[17] = {b[15:0], a[15:0]};
  assign result[18] = {b[31:16], a[31:16]};
  assign result[19] = {a[15:0], a[31:16]};
  assign result[20] = {{15{hadd[16]}}, hadd};

  // codes 21 to 31 shift the one out and give 0
  assign pick = 21'd1 << func;

  always_comb begin
    y = '0;
    for (int f = 0; f < 21; f++) begin
      y |= {32{pick[f]}} & result[f];
    end
  end

endmodule
