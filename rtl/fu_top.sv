// One top-row slot. The word in D comes from the bundle in VLIW mode and straight
// from the slot's context memory in array mode. It is decoded, its two registers are
// read through the central file's bypass into the operand registers, and E runs the
// ALU, the first multiplier stage and the address generator. Each cycle the slot
// drives at most one next-write result (load in R, then multiply in E2, then ALU in
// E), which the W register takes and which is also the unit's output to row 1.

module fu_top #(
  parameter int SPEED_GRADE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        hold,

  // D stage
  input  logic        d_valid,
  input  logic        d_array,
  input  logic [31:0] bundle_word,
  input  logic [31:0] ctx_word,
  output logic        d_collide,
  output logic [4:0]  raddr_a,
  output logic [4:0]  raddr_b,
  input  logic [31:0] rdata_a,
  input  logic [31:0] rdata_b,

  // E stage
  output logic [31:0] operand_a,
  output logic [31:0] operand_b,
  output logic        e_active,
  output logic        req_valid,
  output logic        req_we,
  output logic [10:0] req_addr,
  output logic [31:0] req_data,

  // load return in R
  output logic        r_load,
  input  logic [31:0] load_word,

  // write port
  output logic        nw_valid,
  output logic [4:0]  nw_addr,
  output logic [31:0] nw_data,
  output logic        w_valid,
  output logic [4:0]  w_addr,
  output logic [31:0] w_data
);

  localparam logic [5:0] OP_ALU   = 6'h01;
  localparam logic [5:0] OP_LW    = 6'h04;
  localparam logic [5:0] OP_SW    = 6'h05;
  localparam logic [5:0] OP_LWA   = 6'h06;
  localparam logic [5:0] OP_SWA   = 6'h07;
  localparam logic [5:0] OP_SETA  = 6'h08;
  localparam logic [5:0] OP_SETS  = 6'h09;
  localparam logic [5:0] OP_MOVHI = 6'h0A;
  localparam logic [5:0] OP_MOVI  = 6'h0B;

  localparam logic [4:0] FUNC_PACKL = 5'd17;
  localparam logic [4:0] FUNC_MULLL = 5'd21;
  localparam logic [4:0] FUNC_MULHH = 5'd24;

  function automatic logic is_store(input logic [5:0] code);
    return code == OP_SW || code == OP_SWA;
  endfunction

  // Decode
  logic [31:0] word;
  logic [5:0]  op;
  logic        is_alu;
  logic        is_alui;
  logic        is_lw;
  logic        is_sw;
  logic        is_lwa;
  logic        is_swa;
  logic        is_seta;
  logic        is_sets;
  logic        is_movhi;
  logic        is_movi;
  logic [4:0]  func;
  logic        is_mul;
  logic        write_alu;
  logic        write_imm;
  logic        counted;
  logic        issue;

  assign word = d_array ? ctx_word : bundle_word;
  assign op   = word[31:26];

  assign is_alu   = op == OP_ALU;
  assign is_alui  = op[5];
  assign is_lw    = op == OP_LW;
  assign is_sw    = op == OP_SW;
  assign is_lwa   = op == OP_LWA;
  assign is_swa   = op == OP_SWA;
  assign is_seta  = op == OP_SETA;
  assign is_sets  = op == OP_SETS;
  assign is_movhi = op == OP_MOVHI;
  assign is_movi  = op == OP_MOVI;

  always_comb begin
    if (is_alui)
      func = op[4:0];
    else if (is_movhi)
      func = FUNC_PACKL;
    else
      func = word[4:0];
  end

  assign is_mul    = (is_alu || is_alui) && func >= FUNC_MULLL && func <= FUNC_MULHH;
  assign write_alu = ((is_alu || is_alui) && !is_mul) || is_movhi;
  assign write_imm = is_movi;
  assign counted   = is_alu || is_alui || is_lw || is_sw || is_lwa || is_swa
                  || is_seta || is_sets || is_movhi || is_movi;
  assign issue     = d_valid && !hold;

  // Register reads
  // A store reads its data register (rd) on the second port, where other forms
  // read rb. The choice is made on each source before the mode select, which keeps
  // the decode of a context word one mux level shorter on its way to the file.
  logic [4:0] bundle_rb;
  logic [4:0] ctx_rb;

  assign bundle_rb = is_store(bundle_word[31:26]) ? bundle_word[25:21] : bundle_word[15:11];
  assign ctx_rb    = is_store(ctx_word[31:26]) ? ctx_word[25:21] : ctx_word[15:11];

  assign raddr_a = word[20:16];
  assign raddr_b = d_array ? ctx_rb : bundle_rb;

  // Write-port collision check
  // A one-cycle result in D writes two cycles on, as does a multiply now in E or a
  // load now in M. A multiply in D meets a load now in X.
  logic e_alu;
  logic e_movi;
  logic e_mul;
  logic x_load;
  logic m_load;

  /* verilator lint_off UNUSEDSIGNAL */
  // read by the 900 MHz decoder alone
  logic collide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign collide = d_valid && (((write_alu || write_imm) && (e_mul || m_load))
                            || (is_mul && x_load));

  // The decoder holds in VLIW mode alone, so the 1 GHz grade decodes the check
  // from the bundle word, which keeps the context word off the path to fetch.
  if (SPEED_GRADE != 0) begin : g_bundle_collide
    logic [5:0] bundle_op;
    logic [4:0] bundle_func;
    logic       bundle_alu;
    logic       bundle_mul;
    logic       bundle_write;

    assign bundle_op   = bundle_word[31:26];
    assign bundle_alu  = bundle_op == OP_ALU || bundle_op[5];
    assign bundle_func = bundle_op[5] ? bundle_op[4:0] : bundle_word[4:0];
    assign bundle_mul  = bundle_alu && bundle_func >= FUNC_MULLL && bundle_func <= FUNC_MULHH;
    assign bundle_write = (bundle_alu && !bundle_mul) || bundle_op == OP_MOVHI || bundle_op == OP_MOVI;

    assign d_collide = d_valid && !d_array && ((bundle_write && (e_mul || m_load)) || (bundle_mul && x_load));
  end else begin : g_collide
    assign d_collide = collide;
  end

  // E stage registers
  logic        e_load;
  logic        e_store;
  logic        e_auto;
  logic        e_seta;
  logic        e_sets;
  logic        e_counted;
  logic [4:0]  e_rd;
  logic [4:0]  e_func;
  logic        e_simd;
  logic [1:0]  e_mul_sel;
  logic [15:0] e_imm;
  logic [31:0] opa;
  logic [31:0] opb;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_alu     <= 1'b0;
      e_movi    <= 1'b0;
      e_mul     <= 1'b0;
      e_load    <= 1'b0;
      e_store   <= 1'b0;
      e_auto    <= 1'b0;
      e_seta    <= 1'b0;
      e_sets    <= 1'b0;
      e_counted <= 1'b0;
    end else if (!stall) begin
      e_alu     <= issue && write_alu;
      e_movi    <= issue && write_imm;
      e_mul     <= issue && is_mul;
      e_load    <= issue && (is_lw || is_lwa);
      e_store   <= issue && (is_sw || is_swa);
      e_auto    <= issue && (is_lwa || is_swa);
      e_seta    <= issue && is_seta;
      e_sets    <= issue && is_sets;
      e_counted <= issue && counted;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && d_valid) begin
      e_rd      <= word[25:21];
      e_func    <= func;
      e_simd    <= is_alu && word[10];
      e_mul_sel <= 2'(func - FUNC_MULLL);
      e_imm     <= word[15:0];
      opa       <= rdata_a;
      opb       <= (is_alui || is_movhi) ? {{16{word[15]}}, word[15:0]} : rdata_b;
    end
  end

  assign operand_a = opa;
  assign operand_b = opb;
  assign e_active  = e_counted;

  // ALU and multiplier
  logic [31:0] alu_y;
  logic [31:0] mul_p;

  alu u_alu (
    .func (e_func),
    .simd (e_simd),
    .a    (opa),
    .b    (opb),
    .y    (alu_y)
  );

  mul16 u_mul (
    .clk (clk),
    .en  (e_mul && !stall),
    .sel (e_mul_sel),
    .a   (opa),
    .b   (opb),
    .p   (mul_p)
  );

  // Multiplier of the 1 GHz grade
  // The released multiplier stays as it is, so that the 900 MHz netlist keeps its
  // names. In the grade nothing reads it and synthesis removes it.
  logic [31:0] product;

  if (SPEED_GRADE != 0) begin : g_booth
    logic [31:0] booth_p;

    mul16_booth u_mul_booth (
      .clk (clk),
      .en  (e_mul && !stall),
      .sel (e_mul_sel),
      .a   (opa),
      .b   (opb),
      .p   (booth_p)
    );

    assign product = booth_p;
  end else begin : g_array
    assign product = mul_p;
  end

  // Address generator
  logic [15:0] a_reg;
  logic [15:0] s_reg;
  logic [15:0] agen_sum;

  assign agen_sum = opa[15:0] + e_imm;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (e_seta)
        a_reg <= agen_sum;
      else if (e_auto)
        a_reg <= a_reg + s_reg;
      if (e_sets)
        s_reg <= agen_sum;
    end
  end

  assign req_valid = e_load || e_store;
  assign req_we    = e_store;
  assign req_addr  = e_auto ? a_reg[10:0] : agen_sum[10:0];
  assign req_data  = opb;

  // E2, X, M and R bookkeeping
  logic       e2_mul;
  logic [4:0] e2_rd;
  logic [4:0] x_rd;
  logic [4:0] m_rd;
  logic [4:0] r_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_mul <= 1'b0;
      x_load <= 1'b0;
      m_load <= 1'b0;
      r_load <= 1'b0;
    end else if (!stall) begin
      e2_mul <= e_mul;
      x_load <= e_load;
      m_load <= x_load;
      r_load <= m_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      e2_rd <= e_rd;
      x_rd  <= e_rd;
      m_rd  <= x_rd;
      r_rd  <= m_rd;
    end
  end

  // Next write
  // The oldest operation keeps the port. In VLIW mode the collision hold makes
  // these exclusive, and in array mode the younger result is dropped here.
  logic pick_mul;
  logic pick_alu;
  logic pick_imm;

  assign pick_mul = !r_load && e2_mul;
  assign pick_alu = !r_load && !e2_mul && e_alu;
  assign pick_imm = !r_load && !e2_mul && e_movi;

  assign nw_valid = r_load || e2_mul || e_alu || e_movi;

  always_comb begin
    if (r_load)
      nw_addr = r_rd;
    else if (e2_mul)
      nw_addr = e2_rd;
    else
      nw_addr = e_rd;
  end

  assign nw_data = ({32{r_load}} & load_word)
                 | ({32{pick_mul}} & product)
                 | ({32{pick_alu}} & alu_y)
                 | ({32{pick_imm}} & {{16{e_imm[15]}}, e_imm});

  // W register
  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= 1'b0;
    else if (!stall)
      w_valid <= nw_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && nw_valid) begin
      w_addr <= nw_addr;
      w_data <= nw_data;
    end
  end

endmodule
