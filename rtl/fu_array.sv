// Array-row unit. The context macro's read data drive this unit directly: the
// source fields are decoded into one-hot selects for wide AND-OR operand muxes, the
// ALU runs, and the result is registered at the end of the step. A four-entry local
// file takes either the result or a captured source. When the step is a NOP or the
// array is not executing, the output register and the local file keep their clocks
// gated off.

module fu_array (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         exec,
  input  logic [31:0]  ctx,
  input  logic [31:0]  left,
  input  logic [31:0]  right,
  input  logic [127:0] above,
  output logic [31:0]  out,
  output logic         op
);

  // Context fields
  logic       en;
  logic       simd;
  logic [4:0] func;
  logic [3:0] srca;
  logic [3:0] srcb;
  logic [1:0] la;
  logic [1:0] lb;
  logic       lwe;
  logic [1:0] lwa;
  logic       lws;
  logic [2:0] csel;
  logic [5:0] imm;

  assign en   = ctx[31];
  assign simd = ctx[30];
  assign func = ctx[29:25];
  assign srca = ctx[24:21];
  assign srcb = ctx[20:17];
  assign la   = ctx[16:15];
  assign lb   = ctx[14:13];
  assign lwe  = ctx[12];
  assign lwa  = ctx[11:10];
  assign lws  = ctx[9];
  assign csel = ctx[8:6];
  assign imm  = ctx[5:0];

  assign op = exec && en;

  // Immediate
  logic [31:0] imm_value;

  assign imm_value[15:0]  = {{10{imm[5]}}, imm};
  assign imm_value[21:16] = simd ? imm : {6{imm[5]}};
  assign imm_value[31:22] = {10{imm[5]}};

  // Local file
  logic [31:0] local_q [4];

  // Operand sources, in the order of the one-hot selects below
  localparam int Sources = 12;

  logic [31:0] source [Sources];

  assign source[0]  = out;
  assign source[1]  = left;
  assign source[2]  = right;
  assign source[3]  = local_q[0];
  assign source[4]  = local_q[1];
  assign source[5]  = local_q[2];
  assign source[6]  = local_q[3];
  assign source[7]  = above[31:0];
  assign source[8]  = above[63:32];
  assign source[9]  = above[95:64];
  assign source[10] = above[127:96];
  assign source[11] = imm_value;

  // The local entry is folded into the decode, so each operand is one AND-OR level
  // over twelve sources instead of a local-file mux in series with a source mux.
  function automatic logic [Sources-1:0] decode(input logic [3:0] field,
                                                 input logic [1:0] entry);
    logic [Sources-1:0] pick;

    pick     = '0;
    pick[0]  = field == 4'd0;
    pick[1]  = field == 4'd1;
    pick[2]  = field == 4'd2;
    pick[3]  = field == 4'd3 && entry == 2'd0;
    pick[4]  = field == 4'd3 && entry == 2'd1;
    pick[5]  = field == 4'd3 && entry == 2'd2;
    pick[6]  = field == 4'd3 && entry == 2'd3;
    pick[7]  = field == 4'd4;
    pick[8]  = field == 4'd5;
    pick[9]  = field == 4'd6;
    pick[10] = field == 4'd7;
    pick[11] = field == 4'd8;
    return pick;
  endfunction

  logic [Sources-1:0] pick_a;
  logic [Sources-1:0] pick_b;
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;

  assign pick_a = decode(srca, la);
  assign pick_b = decode(srcb, lb);

  // sources 9 to 15 leave every select low and read zero
  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int i = 0; i < Sources; i++) begin
      operand_a |= {32{pick_a[i]}} & source[i];
      operand_b |= {32{pick_b[i]}} & source[i];
    end
  end

  // ALU
  logic [31:0] result;

  alu u_alu (
    .func (func),
    .simd (simd),
    .a    (operand_a),
    .b    (operand_b),
    .y    (result)
  );

  // Output register
  logic out_en;
  logic out_clk;

  assign out_en = op || rst;

  clk_gate u_out_gate (
    .clk     (clk),
    .en      (out_en),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst)
      out <= '0;
    else
      out <= result;
  end

  // Capture source
  logic [31:0] capture;

  always_comb begin
    case (csel)
      3'd0:    capture = out;
      3'd1:    capture = left;
      3'd2:    capture = right;
      3'd3:    capture = imm_value;
      3'd4:    capture = above[31:0];
      3'd5:    capture = above[63:32];
      3'd6:    capture = above[95:64];
      default: capture = above[127:96];
    endcase
  end

  // Local file entries
  logic [31:0] local_d;

  assign local_d = lws ? capture : result;

  for (genvar e = 0; e < 4; e++) begin : g_local
    logic        entry_en;
    logic        entry_clk;
    logic [31:0] q;

    assign entry_en = op && lwe && lwa == 2'(e);

    clk_gate u_gate (
      .clk     (clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      q <= local_d;
    end

    assign local_q[e] = q;
  end

endmodule
