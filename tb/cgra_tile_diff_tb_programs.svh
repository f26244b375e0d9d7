// Programs and context images of the differential testbench

  localparam logic [5:0] OP_NOP = 6'h00;
  localparam logic [5:0] OP_ALU = 6'h01;
  localparam logic [5:0] OP_LW = 6'h04;
  localparam logic [5:0] OP_SW = 6'h05;
  localparam logic [5:0] OP_LWA = 6'h06;
  localparam logic [5:0] OP_SWA = 6'h07;
  localparam logic [5:0] OP_SETA = 6'h08;
  localparam logic [5:0] OP_SETS = 6'h09;
  localparam logic [5:0] OP_MOVHI = 6'h0A;
  localparam logic [5:0] OP_MOVI = 6'h0B;
  localparam logic [5:0] OP_HALT = 6'h10;
  localparam logic [5:0] OP_BR = 6'h11;
  localparam logic [5:0] OP_BNZ = 6'h12;
  localparam logic [5:0] OP_BZ = 6'h13;
  localparam logic [5:0] OP_ARR = 6'h14;
  localparam logic [5:0] OP_ALUI = 6'h20;

  localparam int F_ADD = 0;
  localparam int F_SUB = 1;
  localparam int F_XOR = 4;
  localparam int F_PASS = 16;
  localparam int F_MULLL = 21;
  localparam int F_MULHH = 24;

  localparam int S_SELF = 0;
  localparam int S_RIGHT = 2;
  localparam int S_ABOVE0 = 4;
  localparam int S_IMM = 8;
  localparam int S_ZERO = 9;

  // Registers r0 to r4 belong to the program's control: r0 is 0, r1 counts the loop, r2 and r3 are ARR's
  // operands and r4 is 1. Random operations never write them.
  localparam int FIRST_FREE_REG = 5;

  // image of the memories as the bench last wrote them
  logic [127:0] bundle_image [512];
  bit bundle_used [512];
  bit [3:0] bundle_fixed [512];
  bit bundle_no_load [512];
  logic [31:0] ctx_image [UNITS][256];
  logic [31:0] ctx_alt [UNITS][256];
  int ctx_class [UNITS][256];
  bit entry_used [256];
  logic [15:0] result_words[$];

  // scratchpad words that the image loads, as block-transfer beats
  typedef struct {
    logic [15:0] addr;
    logic [63:0] data;
  } beat_t;

  beat_t data_beats[$];

  // encoders
  function automatic logic [31:0] op_word(logic [5:0] op, int rd = 0, int ra = 0, int rb = 0, int imm = 0);
    return {op, 5'(rd), 5'(ra), 16'(imm)} | {16'd0, 5'(rb), 11'd0};
  endfunction

  function automatic logic [31:0] op_alu(int func, int rd, int ra, int rb, bit simd = 1'b0);
    return {OP_ALU, 5'(rd), 5'(ra), 5'(rb), simd, 5'd0, 5'(func)};
  endfunction

  function automatic logic [31:0] op_alui(int func, int rd, int ra, int imm);
    return {OP_ALUI | 6'(func), 5'(rd), 5'(ra), 16'(imm)};
  endfunction

  function automatic logic [31:0] op_arr(int ra, int rb);
    return {OP_ARR, 5'd0, 5'(ra), 5'(rb), 11'd0};
  endfunction

  function automatic logic [31:0] ctx_word(bit en, bit simd, int func, int srca, int srcb, int imm, int la = 0,
                                           int lb = 0, bit lwe = 1'b0, int lwa = 0, bit lws = 1'b0, int csel = 0);
    return {en, simd, 5'(func), 4'(srca), 4'(srcb), 2'(la), 2'(lb), lwe, 2'(lwa), lws, 3'(csel), 6'(imm)};
  endfunction

  // cycles from D to the write of a top-row operation, 0 for one that writes no register
  function automatic int write_latency(logic [31:0] word);
    logic [5:0] op = word[31:26];
    logic [4:0] func = op[5] ? op[4:0] : word[4:0];

    if (op == OP_ALU || op[5]) return (func >= 5'(F_MULLL) && func <= 5'(F_MULHH)) ? 3 : 2;
    if (op == OP_MOVI || op == OP_MOVHI) return 2;
    if (op == OP_LW || op == OP_LWA) return 5;
    return 0;
  endfunction

  function automatic logic [127:0] bundle(logic [31:0] slot0, logic [31:0] slot1 = '0, logic [31:0] slot2 = '0,
                                          logic [31:0] slot3 = '0);
    return {slot3, slot2, slot1, slot0};
  endfunction

  function automatic void clear_image();
    foreach (bundle_used[i]) begin
      bundle_used[i] = 1'b0;
      bundle_fixed[i] = 4'h0;
      bundle_no_load[i] = 1'b0;
    end
    foreach (entry_used[i]) entry_used[i] = 1'b0;
    foreach (ctx_image[u, e]) begin
      ctx_image[u][e] = '0;
      ctx_alt[u][e] = '0;
      ctx_class[u][e] = 0;
    end
    result_words.delete();
    data_beats.delete();
  endfunction

  function automatic void put_bundle(int address, logic [127:0] value, bit [3:0] fixed = 4'h1);
    bundle_image[address] = value;
    bundle_used[address] = 1'b1;
    bundle_fixed[address] = fixed;
  endfunction

  function automatic void put_results(int first_word, int words);
    for (int w = first_word / 2; w <= (first_word + words - 1) / 2; w++) result_words.push_back(16'(w));
  endfunction

  // the other word that a directed write puts into an entry, of the same write latency
  function automatic logic [31:0] top_alternative(logic [31:0] word, int slot);
    logic [5:0] op = word[31:26];

    if (op == OP_SWA) return word ^ {6'd0, 5'd2, 21'd0};
    if (op[5]) return {word[31:16], word[15:0] + 16'h11};
    if (op == OP_LW) return {word[31:16], word[15:0] + 16'h1};
    if (op == OP_ALU) return {word[31:5], word[4:0] == 5'(F_MULLL) ? 5'(F_MULHH) : 5'(F_MULLL)};
    return op_word(OP_SW, 21, 0, 0, 'h3F0 + 2 * slot);
  endfunction

  function automatic logic [31:0] array_alternative(logic [31:0] word);
    if (word[29:25] == 5'(F_PASS)) return word ^ 32'h2A;
    return {word[31:30], word[29:25] ^ 5'd1, word[24:0]};
  endfunction

  // Directed contexts of one array run over entries first to first + count - 1. The top row stores the bottom
  // row's units 0 and 1 in every step, so every word leaves its mark in the scratchpad. The store slots 2 and 3
  // make in the last two steps give the last results of units 2 and 3. Row 1 accumulates immediates and the top
  // row's results, and row 2 adds the unit above to its right neighbour, a ring that carries a change in any
  // column to units 0 and 1 within three steps.
  function automatic void directed_contexts(int first, int count, int trace_base, bit with_load);
    for (int i = 0; i < count; i++) begin
      int e = first + i;
      bit tail = i >= count - 2;
      logic [31:0] top [4];

      top[0] = op_word(OP_SWA, 28);
      top[1] = op_word(OP_SWA, 29);

      // A load in slot 2 at step 4 meets slot 0's store to the same bank, and writes five cycles after its
      // D, so slot 2 writes nothing at steps 3 and 7, the steps three after it in and out of the loop.
      if (tail) top[2] = op_word(OP_SWA, 30);
      else if (with_load && i == 4) top[2] = op_word(OP_LW, 22, 0, 0, trace_base);
      else if (with_load && (i == 3 || i == 7)) top[2] = '0;
      else top[2] = op_alui(F_ADD, 20, 20, 3 * i + 1);

      // a multiply, then a step that writes nothing, because both would write in one cycle
      if (tail) top[3] = op_word(OP_SWA, 31);
      else if (i == 3) top[3] = op_alu(F_MULLL, 23, 20, 21);
      else if (i == 4) top[3] = '0;
      else top[3] = op_alui(F_ADD, 21, 21, 5 * i + 2);

      for (int c = 0; c < 4; c++) begin
        ctx_image[c][e] = top[c];
        ctx_alt[c][e] = top_alternative(top[c], c);
      end

      for (int c = 0; c < 4; c++) begin
        logic [31:0] row1;
        logic [31:0] row2;

        if (i == 0) begin
          row1 = ctx_word(1'b1, 1'b0, F_PASS, S_IMM, S_ZERO, 5 + c);
          row2 = ctx_word(1'b1, 1'b0, F_PASS, S_IMM, S_ZERO, 9 + 3 * c);
        end else begin
          row1 = c < 2 ? ctx_word(1'b1, 1'b0, F_ADD, S_SELF, S_IMM, (7 * i + 3 * c) % 31 + 1)
                       : ctx_word(1'b1, 1'b0, F_ADD, S_SELF, S_ABOVE0 + c, 0);
          row2 = ctx_word(1'b1, 1'b0, F_ADD, S_ABOVE0 + c, S_RIGHT, 0);
        end
        ctx_image[4 + c][e] = row1;
        ctx_image[8 + c][e] = row2;
        ctx_alt[4 + c][e] = array_alternative(row1);
        ctx_alt[8 + c][e] = array_alternative(row2);
      end
      entry_used[e] = 1'b1;
    end
  endfunction

  function automatic logic [31:0] descriptor(int start, int last, int lstart, int lend);
    return {8'(lend), 8'(lstart), 8'(last), 8'(start)};
  endfunction

  // one array run with a loop: steps 0, 1, then 2 to 5 three times, then 6 to 9
  function automatic void loop_program(int base);
    logic [31:0] run = descriptor(0, 9, 2, 5);

    clear_image();
    directed_contexts(0, 10, 'h100, 1'b1);
    put_bundle(base, bundle(op_word(OP_MOVI, 0, 0, 0, 0), op_word(OP_MOVI, 20), op_word(OP_MOVI, 21),
                            op_word(OP_MOVI, 22)));
    put_bundle(base + 1, bundle(op_word(OP_SETA, 0, 0, 0, 'h100), op_word(OP_SETA, 0, 0, 0, 'h102),
                                op_word(OP_SETA, 0, 0, 0, 'h180), op_word(OP_SETA, 0, 0, 0, 'h182)));
    put_bundle(base + 2, bundle(op_word(OP_SETS, 0, 0, 0, 4), op_word(OP_SETS, 0, 0, 0, 4),
                                op_word(OP_SETS, 0, 0, 0, 4), op_word(OP_SETS, 0, 0, 0, 4)));
    put_bundle(base + 3, bundle(op_word(OP_MOVI, 2, 0, 0, run[15:0]), op_word(OP_MOVI, 3, 0, 0, 3),
                                op_word(OP_MOVI, 23), op_word(OP_MOVI, 24)));
    put_bundle(base + 4, bundle(op_word(OP_MOVHI, 2, 2, 0, run[31:16])));
    put_bundle(base + 5, bundle(op_arr(2, 3), op_alui(F_ADD, 24, 24, 9)));
    put_bundle(base + 6, bundle(op_word(OP_SW, 20, 0, 0, 'h1C0), op_word(OP_SW, 21, 0, 0, 'h1C2),
                                op_word(OP_SW, 22, 0, 0, 'h1C4), op_word(OP_SW, 23, 0, 0, 'h1C6)));
    put_bundle(base + 7, bundle(op_word(OP_SW, 24, 0, 0, 'h1C1)));
    put_bundle(base + 8, bundle(op_word(OP_HALT)));
    program_entry = base;
    put_results('h100, 'h50);
    put_results('h180, 8);
    put_results('h1C0, 8);
    put_results('h3F0, 8);
  endfunction

  // A VLIW loop of two passes around two array runs: the run of loop_program, and eight entries from 16 with
  // a loop of one step, entry 18, four times. The branch back is taken once.
  function automatic void modes_program(int base);
    logic [31:0] run_a = descriptor(0, 9, 2, 5);
    logic [31:0] run_b = descriptor(16, 23, 18, 18);

    clear_image();
    directed_contexts(0, 10, 'h200, 1'b1);
    directed_contexts(16, 8, 'h200, 1'b0);
    put_bundle(base, bundle(op_word(OP_MOVI, 0, 0, 0, 0), op_word(OP_MOVI, 1, 0, 0, 2),
                            op_word(OP_MOVI, 4, 0, 0, 1), op_word(OP_MOVI, 20)));
    put_bundle(base + 1, bundle(op_word(OP_SETA, 0, 0, 0, 'h200), op_word(OP_SETA, 0, 0, 0, 'h202),
                                op_word(OP_SETA, 0, 0, 0, 'h380), op_word(OP_SETA, 0, 0, 0, 'h382)));
    put_bundle(base + 2, bundle(op_word(OP_SETS, 0, 0, 0, 4), op_word(OP_SETS, 0, 0, 0, 4),
                                op_word(OP_SETS, 0, 0, 0, 4), op_word(OP_SETS, 0, 0, 0, 4)));
    put_bundle(base + 3, bundle(op_word(OP_MOVI, 2, 0, 0, run_a[15:0]), op_word(OP_MOVI, 3, 0, 0, 3),
                                op_word(OP_MOVI, 5, 0, 0, run_b[15:0]), op_word(OP_MOVI, 6, 0, 0, 4)));
    put_bundle(base + 4, bundle(op_word(OP_MOVHI, 2, 2, 0, run_a[31:16]), op_word(OP_MOVHI, 5, 5, 0, run_b[31:16]),
                                op_word(OP_MOVI, 21), op_word(OP_MOVI, 22)));
    put_bundle(base + 5, bundle(op_word(OP_MOVI, 23), op_word(OP_MOVI, 24)));
    put_bundle(base + 6, bundle(op_arr(2, 3), op_alu(F_SUB, 1, 1, 4), op_alui(F_ADD, 24, 24, 1)));
    put_bundle(base + 7, bundle(op_alui(F_XOR, 24, 24, 'h55)));
    put_bundle(base + 8, bundle(op_arr(5, 6), op_alui(F_ADD, 25, 24, 3)));
    put_bundle(base + 9, bundle(op_word(OP_BNZ, 0, 1, 0, base + 6), op_alui(F_ADD, 26, 25, 5)));
    put_bundle(base + 10, bundle(op_word(OP_SW, 20, 0, 0, 'h3C0), op_word(OP_SW, 21, 0, 0, 'h3C2),
                                 op_word(OP_SW, 22, 0, 0, 'h3C4), op_word(OP_SW, 23, 0, 0, 'h3C6)));
    put_bundle(base + 11, bundle(op_word(OP_SW, 24, 0, 0, 'h3C1), op_word(OP_SW, 26, 0, 0, 'h3C3)));
    put_bundle(base + 12, bundle(op_word(OP_HALT)));
    program_entry = base;
    put_results('h200, 'hF0);
    put_results('h380, 16);
    put_results('h3C0, 8);
    put_results('h3F0, 8);
  endfunction

  // Multiplies of every pair of sixteen corner values in each of the four half selections. Pass i loads
  // a = {c[i / 16], c[i % 16]} and b = {c[(i % 16 + i / 16) % 16], c[(i / 16 + 3 * i) % 16]} from two tables,
  // so that for each half selection a fixed value of one operand meets all sixteen values of the other.
  function automatic void mul_program(int base);
    logic [15:0] corner [16] = '{16'h0000, 16'h0001, 16'h0002, 16'hFFFF, 16'hFFFE, 16'h7FFF, 16'h8000, 16'h8001,
                                 16'h5555, 16'hAAAA, 16'h00FF, 16'hFF00, 16'h0100, 16'h7F80, 16'h0, 16'h0};
    logic [31:0] a [256];
    logic [31:0] b [256];

    clear_image();
    corner[14] = 16'($urandom);
    corner[15] = 16'($urandom);
    for (int i = 0; i < 256; i++) begin
      a[i] = {corner[i / 16], corner[i % 16]};
      b[i] = {corner[(i % 16 + i / 16) % 16], corner[(i / 16 + 3 * i) % 16]};
    end
    for (int w = 0; w < 128; w++) begin
      data_beats.push_back('{16'(w), {a[2 * w + 1], a[2 * w]}});
      data_beats.push_back('{16'(128 + w), {b[2 * w + 1], b[2 * w]}});
    end

    // The loads write five cycles after D and the multiplies read them four bundles later.
    put_bundle(base, bundle(op_word(OP_MOVI, 0, 0, 0, 0), op_word(OP_MOVI, 1, 0, 0, 256),
                            op_word(OP_MOVI, 4, 0, 0, 1)));
    put_bundle(base + 1, bundle(op_word(OP_SETA, 0, 0, 0, 'h000), op_word(OP_SETA, 0, 0, 0, 'h100),
                                op_word(OP_SETA, 0, 0, 0, 'h200), op_word(OP_SETA, 0, 0, 0, 'h400)));
    put_bundle(base + 2, bundle(op_word(OP_SETS, 0, 0, 0, 1), op_word(OP_SETS, 0, 0, 0, 1),
                                op_word(OP_SETS, 0, 0, 0, 1), op_word(OP_SETS, 0, 0, 0, 1)));
    put_bundle(base + 3, bundle(op_word(OP_LWA, 5), op_word(OP_LWA, 6), op_alu(F_SUB, 1, 1, 4)));
    put_bundle(base + 4, bundle('0));
    put_bundle(base + 5, bundle('0));
    put_bundle(base + 6, bundle('0));
    put_bundle(base + 7, bundle(op_alu(F_MULLL, 7, 5, 6), op_alu(F_MULLL + 1, 8, 5, 6), op_alu(F_MULLL + 2, 9, 5, 6),
                                op_alu(F_MULHH, 10, 5, 6)));
    put_bundle(base + 8, bundle('0));
    put_bundle(base + 9, bundle('0, '0, op_word(OP_SWA, 7), op_word(OP_SWA, 8)));
    put_bundle(base + 10, bundle(op_word(OP_BNZ, 0, 1, 0, base + 3), '0, op_word(OP_SWA, 9), op_word(OP_SWA, 10)));
    put_bundle(base + 11, bundle(op_word(OP_HALT)));
    program_entry = base;
    put_results('h200, 'h400);
  endfunction

  // random operations
  function automatic int free_reg();
    return $urandom_range(31, FIRST_FREE_REG);
  endfunction

  function automatic logic [31:0] random_quiet_op(bit with_control);
    logic [5:0] undefined [10] = '{6'h02, 6'h03, 6'h0C, 6'h0D, 6'h0E, 6'h0F, 6'h15, 6'h18, 6'h1C, 6'h1F};
    logic [5:0] control [5] = '{OP_HALT, OP_BR, OP_BNZ, OP_BZ, OP_ARR};
    logic [25:0] rest = 26'($urandom);

    case ($urandom_range(with_control ? 6 : 5, 0))
      0: return op_word(OP_SW, $urandom_range(31, 0), $urandom_range(31, 0), 0, $urandom);
      1: return op_word(OP_SWA, $urandom_range(31, 0));
      2: return op_word(OP_SETA, 0, $urandom_range(31, 0), 0, $urandom);
      3: return op_word(OP_SETS, 0, $urandom_range(31, 0), 0, $urandom_range(16, 0));
      4: return {undefined[4'($urandom_range(9, 0))], rest};
      5: return '0;
      default: return {control[3'($urandom_range(4, 0))], rest};
    endcase
  endfunction

  // half the immediates are values at the multiplier's corners
  function automatic logic [15:0] random_half();
    logic [15:0] corner [8] = '{16'h0000, 16'h0001, 16'hFFFF, 16'h7FFF, 16'h8000, 16'h8001, 16'h5555, 16'hAAAA};

    return $urandom_range(1, 0) ? corner[3'($urandom_range(7, 0))] : 16'($urandom);
  endfunction

  // an operation that writes its register latency cycles after D
  function automatic logic [31:0] random_writing_op(int latency);
    int rd = free_reg();
    int ra = $urandom_range(31, 0);
    int rb = $urandom_range(31, 0);

    case (latency)
      3: return $urandom_range(1, 0) ? op_alu($urandom_range(F_MULHH, F_MULLL), rd, ra, rb)
                                     : op_alui($urandom_range(F_MULHH, F_MULLL), rd, ra, random_half());
      5: return $urandom_range(1, 0) ? op_word(OP_LW, rd, ra, 0, $urandom) : op_word(OP_LWA, rd);
      default:
        case ($urandom_range(4, 0))
          0: return op_alu($urandom_range(20, 0), rd, ra, rb, 1'($urandom));
          1: return op_alui($urandom_range(20, 0), rd, ra, $urandom);
          2: return op_word(OP_MOVI, rd, 0, 0, random_half());
          3: return op_word(OP_MOVHI, rd, ra, 0, random_half());
          default: return op_alu($urandom_range(31, 25), rd, ra, rb);
        endcase
    endcase
  endfunction

  // Multiplies are a quarter of the operations, since the grade has its own multiplier.
  function automatic logic [31:0] random_op(bit with_load, bit with_control);
    int pick = $urandom_range(99, 0);

    if (pick < 25) return random_writing_op(3);
    if (pick < 55) return random_writing_op(2);
    if (pick < 70 && with_load) return random_writing_op(5);
    return random_quiet_op(with_control);
  endfunction

  function automatic logic [31:0] random_of_latency(int latency);
    return latency == 0 ? random_quiet_op(1'b1) : random_writing_op(latency);
  endfunction

  function automatic logic [31:0] random_array_word();
    logic [31:0] word = $urandom;

    word[31] = $urandom_range(7, 0) != 0;
    if ($urandom_range(7, 0) != 0) word[29:25] = 5'($urandom_range(20, 0));
    if ($urandom_range(3, 0) != 0) word[24:21] = 4'($urandom_range(8, 0));
    if ($urandom_range(3, 0) != 0) word[20:17] = 4'($urandom_range(8, 0));
    return word;
  endfunction

  // Top-row contexts of a random run. A write-port collision in array mode is a program error, so an operation
  // that would write in the same cycle as an earlier one of its slot, counted over the unrolled steps, is made
  // one that writes nothing.
  function automatic void random_contexts(int start, int last, int lstart, int lend, int count);
    int steps[$];

    for (int e = start; e <= lend; e++) steps.push_back(e);
    for (int pass = 1; pass < count; pass++)
      for (int e = lstart; e <= lend; e++) steps.push_back(e);
    for (int e = lend + 1; e <= last; e++) steps.push_back(e);

    for (int e = 0; e < 256; e++) begin
      for (int u = 0; u < 4; u++) ctx_image[u][e] = random_op(1'b1, 1'b1);
      for (int u = 4; u < UNITS; u++) ctx_image[u][e] = random_array_word();
    end

    for (int u = 0; u < 4; u++) begin
      bit clean = 1'b0;

      while (!clean) begin
        bit busy_at [int];

        busy_at.delete();
        clean = 1'b1;
        foreach (steps[i]) begin
          int latency = write_latency(ctx_image[u][steps[i]]);

          if (clean && latency != 0) begin
            if (busy_at.exists(i + latency)) begin
              ctx_image[u][steps[i]] = random_quiet_op(1'b1);
              clean = 1'b0;
            end else begin
              busy_at[i + latency] = 1'b1;
            end
          end
        end
      end
      for (int e = 0; e < 256; e++) ctx_class[u][e] = write_latency(ctx_image[u][e]);
    end
    foreach (steps[i]) entry_used[steps[i]] = 1'b1;
  endfunction

  function automatic logic [127:0] random_bundle(int address);
    logic [31:0] slots [4];
    logic [127:0] old = bundle_image[address];

    for (int s = 0; s < 4; s++)
      slots[s] = bundle_fixed[address][s] ? old[32*s +: 32] : random_op(!bundle_no_load[address], s != 0);
    return {slots[3], slots[2], slots[1], slots[0]};
  endfunction

  function automatic void put_random_bundle(int address, logic [31:0] slot0, bit [3:0] fixed = 4'h1,
                                            bit no_load = 1'b0);
    bundle_image[address] = {96'd0, slot0};
    bundle_used[address] = 1'b1;
    bundle_fixed[address] = fixed;
    bundle_no_load[address] = no_load;
    bundle_image[address] = random_bundle(address);
  endfunction

  // A straight stretch of random bundles whose slot 0 may branch forward, at most to the bundle after it.
  function automatic int random_stretch(int address, int length);
    for (int i = 0; i < length; i++) begin
      int here = address + i;
      int target = here + $urandom_range(3, 1);

      if (target > address + length) target = address + length;
      case ($urandom_range(9, 0))
        0: put_random_bundle(here, op_word(OP_BZ, 0, $urandom_range(31, 0), 0, target));
        1: put_random_bundle(here, op_word(OP_BNZ, 0, $urandom_range(31, 0), 0, target));
        2: put_random_bundle(here, op_word(OP_BR, 0, 0, 0, target));
        default: put_random_bundle(here, random_op(1'b1, 1'b0));
      endcase
    end
    return address + length;
  endfunction

  // A random program: set-up, a VLIW loop of one to three passes around an array run, and HALT.
  function automatic void random_program(int base);
    int here;
    int loop_top;
    int start = $urandom_range(40, 0);
    int lstart = start + $urandom_range(6, 0);
    int lend = lstart + $urandom_range(12, 0);
    int last = lend + $urandom_range(6, 0);
    int count = $urandom_range(6, 0);
    logic [31:0] run = descriptor(start, last, lstart, lend);

    clear_image();
    random_contexts(start, last, lstart, lend, count == 0 ? 1 : count);

    put_random_bundle(base, op_word(OP_MOVI, 0, 0, 0, 0), 4'h7);
    bundle_image[base][63:32] = op_word(OP_MOVI, 1, 0, 0, $urandom_range(3, 1));
    bundle_image[base][95:64] = op_word(OP_MOVI, 4, 0, 0, 1);
    here = random_stretch(base + 1, $urandom_range(6, 1));

    loop_top = here;
    here = random_stretch(here, $urandom_range(2, 0));
    put_random_bundle(here, op_word(OP_MOVI, 2, 0, 0, run[15:0]), 4'h3);
    bundle_image[here][63:32] = op_word(OP_MOVI, 3, 0, 0, count);
    put_random_bundle(here + 1, op_word(OP_MOVHI, 2, 2, 0, run[31:16]));

    // A load beside ARR would write in the cycle of step 0's first write.
    put_random_bundle(here + 2, op_arr(2, 3), 4'h1, 1'b1);
    here = here + 3;
    for (int i = $urandom_range(2, 0); i > 0; i--) put_random_bundle(here++, random_op(1'b1, 1'b0));
    put_random_bundle(here, random_op(1'b1, 1'b0), 4'h3);
    bundle_image[here][63:32] = op_alu(F_SUB, 1, 1, 4);
    put_random_bundle(here + 1, random_op(1'b1, 1'b0));
    put_random_bundle(here + 2, op_word(OP_BNZ, 0, 1, 0, loop_top));
    here = random_stretch(here + 3, $urandom_range(5, 0));
    put_random_bundle(here, op_word(OP_HALT));
    program_entry = base;
  endfunction
