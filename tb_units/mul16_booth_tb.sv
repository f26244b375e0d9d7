// Unit test of the Booth multiplier against the released one and x * z

module mul16_booth_tb;

  localparam int BOUNDARY_COUNT = 26;
  localparam logic [15:0] BOUNDARY [BOUNDARY_COUNT] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'hFFFF, 16'hFFFE, 16'hFFFD,
    16'h7FFF, 16'h7FFE, 16'h8000, 16'h8001, 16'h8002, 16'h4000, 16'hC000,
    16'h5555, 16'hAAAA, 16'h3333, 16'hCCCC, 16'h00FF, 16'hFF00, 16'h007F,
    16'h0080, 16'hFF7F, 16'hFF80, 16'h0100, 16'h7F80
  };
  localparam int RANDOM_COUNT = 4000000;

  logic        clk;
  logic        en = 1'b0;
  logic [1:0]  sel = '0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] p_released;
  logic [31:0] p_booth;

  mul16 u_released (.clk, .en, .sel, .a, .b, .p (p_released));
  mul16_booth u_booth (.clk, .en, .sel, .a, .b, .p (p_booth));

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // expected product, held while en is low
  logic [31:0] expected;
  logic        loaded = 1'b0;
  longint      checked = 0;
  longint      mismatches = 0;

  task automatic step(input logic [31:0] a_in, input logic [31:0] b_in, input logic [1:0] sel_in,
                      input logic enable);
    logic signed [15:0] x;
    logic signed [15:0] z;

    a   = a_in;
    b   = b_in;
    sel = sel_in;
    en  = enable;
    x   = sel_in[1] ? a_in[31:16] : a_in[15:0];
    z   = sel_in[0] ? b_in[31:16] : b_in[15:0];
    @(posedge clk);
    #1;
    if (enable) begin
      expected = 32'(x * z);
      loaded   = 1'b1;
    end
    if (loaded) begin
      checked++;
      if (p_booth !== expected || p_released !== expected) begin
        mismatches++;
        if (mismatches <= 10)
          $display("mismatch: x %h z %h sel %0d en %0d: booth %h released %h expected %h",
                   x, z, sel_in, enable, p_booth, p_released, expected);
      end
    end
  endtask

  // One pair of halves, in the halves that sel picks, with the other halves random.
  // About one step in eight is preceded by a step with en low and other operands,
  // which must leave the product as it was.
  task automatic pair(input logic [15:0] x, input logic [15:0] z, input logic [1:0] sel_in);
    logic [31:0] a_in;
    logic [31:0] b_in;

    if ($urandom_range(7) == 0)
      step($urandom, $urandom, 2'($urandom), 1'b0);
    a_in = sel_in[1] ? {x, 16'($urandom)} : {16'($urandom), x};
    b_in = sel_in[0] ? {z, 16'($urandom)} : {16'($urandom), z};
    step(a_in, b_in, sel_in, 1'b1);
  endtask

  initial begin
    // bad input: digit 5 of z selects x with the opposite sign
    if ($test$plusargs("bad_digit"))
      force u_booth.flip[5] = ~(u_booth.sel[0] ? u_booth.b[27] : u_booth.b[11]);

    // boundary values against each other, under every sel
    for (int i = 0; i < BOUNDARY_COUNT; i++)
      for (int j = 0; j < BOUNDARY_COUNT; j++)
        for (int s = 0; s < 4; s++)
          pair(BOUNDARY[i], BOUNDARY[j], 2'(s));

    // every x against the boundary values of z, and every z against those of x
    for (int v = 0; v < 65536; v++)
      for (int j = 0; j < BOUNDARY_COUNT; j++) begin
        pair(16'(v), BOUNDARY[j], 2'(v + j));
        pair(BOUNDARY[j], 16'(v), 2'(v + j + 1));
      end

    // random operands, sel and en
    for (int n = 0; n < RANDOM_COUNT; n++)
      step($urandom, $urandom, 2'($urandom), 1'($urandom));

    $display("mul16_booth: %0d products checked, %0d mismatches", checked, mismatches);
    if (mismatches != 0)
      $fatal(1, "mul16_booth: FAIL");
    $display("mul16_booth: PASS");
    $finish;
  end

endmodule
