// Shift test of every scan chain of a cgra_tile netlist

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int Margin = 64;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  cgra_tile dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .aclk_phase      (1'b0),
    .done            (),
    .irq             (),
    .s_axi_aresetn   (1'b0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (),
    .s_axi_awaddr    (12'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (),
    .s_axi_araddr    (12'd0),
    .s_axi_rvalid    (),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .bt_wr_valid     (1'b0),
    .bt_wr_ready     (),
    .bt_wr_addr      (16'd0),
    .bt_wr_data      (64'd0),
    .bt_rd_req_valid (1'b0),
    .bt_rd_req_ready (),
    .bt_rd_req_addr  (16'd0),
    .bt_rd_rsp_valid (),
    .bt_rd_rsp_ready (1'b0),
    .bt_rd_rsp_data  (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #5 clk = ~clk;

  int lengths [Chains];
  int longest;
  int checked [Chains];
  int errors;
  logic [31:0] lfsr [Chains];
  logic sent [Chains][$];

  // chain lengths
  // They come from the stitching step, one count a line, named by +lengths=FILE.
  initial begin
    string path;
    int handle;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if ($fscanf(handle, "%d", lengths[chain]) != 1 || lengths[chain] < 1) begin
        $fatal(1, "%s gives no length for chain %0d", path, chain);
      end
    end
    $fclose(handle);
    longest = 0;
    foreach (lengths[chain]) begin
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
  end

  // stimulus and comparison
  // Every scan_out must repeat its pseudo-random scan_in as many cycles later as
  // its chain has flops, inverted when that count is odd, because the scan flops
  // have only QN. Inputs change on the falling edge and outputs are sampled just
  // before the rising one, so that the shift cannot race the clock.
  initial begin
    errors = 0;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'hACE1_0000 ^ (chain * 32'h9E37_79B9) | 32'd1;
      checked[chain] = 0;
    end
    @(posedge clk);
    for (int cycle = 0; cycle < longest + Margin; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #4;
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= lengths[chain]) begin
          logic expected;
          expected = sent[chain][cycle - lengths[chain]] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors++;
          end
          checked[chain]++;
        end
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %2d: %4d flops, %4d bits compared", chain, lengths[chain], checked[chain]);
    end
    if (errors != 0) begin
      $error("scan shift: %0d mismatches", errors);
    end else begin
      $display("scan shift: all %0d chains pass", Chains);
    end
    $finish;
  end

endmodule
