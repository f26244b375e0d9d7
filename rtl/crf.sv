// Central register file with its bypass network. Each read port looks for its
// register first among the bottom-row outputs (r28 to r31 in array mode), then among
// the results that the slots will write next cycle, then among this cycle's writes,
// and last in the file. All selects are made from addresses, so late result data pass
// through one AND-OR level on the way to the operand registers.

module crf (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         array_mode,
  input  logic [127:0] bottom,
  input  logic [39:0]  raddr,
  input  logic [3:0]   nw_valid,
  input  logic [19:0]  nw_addr,
  input  logic [127:0] nw_data,
  input  logic [3:0]   w_valid,
  input  logic [19:0]  w_addr,
  input  logic [127:0] w_data,
  output logic [255:0] rdata
);

  logic [31:0] file_q [32];

  // Registers and write ports
  for (genvar r = 0; r < 32; r++) begin : g_reg
    logic [3:0]  hit;
    logic        write_en;
    logic        reg_clk;
    logic [31:0] d;
    logic [31:0] q;

    for (genvar s = 0; s < 4; s++) begin : g_hit
      assign hit[s] = w_valid[s] && w_addr[5*s +: 5] == 5'(r);
    end

    // the highest slot wins
    always_comb begin
      if (hit[3])
        d = w_data[127:96];
      else if (hit[2])
        d = w_data[95:64];
      else if (hit[1])
        d = w_data[63:32];
      else
        d = w_data[31:0];
    end

    assign write_en = |hit && !stall;

    clk_gate u_gate (
      .clk     (clk),
      .en      (write_en),
      .test_en (scan_en),
      .gclk    (reg_clk)
    );

    always_ff @(posedge reg_clk) begin
      q <= d;
    end

    assign file_q[r] = q;
  end

  // Read ports
  for (genvar p = 0; p < 8; p++) begin : g_read
    logic [4:0]  addr;
    logic [3:0]  nw_hit;
    logic [3:0]  w_hit;
    logic        bottom_pick;
    logic [3:0]  nw_pick;
    logic [3:0]  w_pick;
    logic        file_pick;
    logic [31:0] value;

    assign addr = raddr[5*p +: 5];

    for (genvar s = 0; s < 4; s++) begin : g_hit
      assign nw_hit[s] = nw_valid[s] && nw_addr[5*s +: 5] == addr;
      assign w_hit[s]  = w_valid[s] && w_addr[5*s +: 5] == addr;
    end

    assign bottom_pick = array_mode && addr[4:2] == 3'b111;

    // one-hot source select, newest first
    always_comb begin
      logic taken;

      taken = bottom_pick;
      for (int s = 3; s >= 0; s--) begin
        nw_pick[s] = nw_hit[s] && !taken;
        taken      = taken || nw_hit[s];
      end
      for (int s = 3; s >= 0; s--) begin
        w_pick[s] = w_hit[s] && !taken;
        taken     = taken || w_hit[s];
      end
      file_pick = !taken;
    end

    always_comb begin
      value = {32{bottom_pick}} & bottom[32*addr[1:0] +: 32];
      value |= {32{file_pick}} & file_q[addr];
      for (int s = 0; s < 4; s++) begin
        value |= {32{nw_pick[s]}} & nw_data[32*s +: 32];
        value |= {32{w_pick[s]}} & w_data[32*s +: 32];
      end
    end

    assign rdata[32*p +: 32] = value;
  end

endmodule
