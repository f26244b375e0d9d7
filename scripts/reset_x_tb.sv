// Four-state reset test of cgra_tile: no control output may be unknown

`timescale 1ns / 10ps

module reset_x_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic aclk_phase = 1'b0;

  wire done;
  wire irq;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire bt_wr_ready;
  wire bt_rd_req_ready;
  wire bt_rd_rsp_valid;

  cgra_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk_phase      (aclk_phase),
    .done            (done),
    .irq             (irq),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (12'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_bresp     (),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (12'd0),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .bt_wr_valid     (1'b0),
    .bt_wr_ready     (bt_wr_ready),
    .bt_wr_addr      (16'd0),
    .bt_wr_data      (64'd0),
    .bt_rd_req_valid (1'b0),
    .bt_rd_req_ready (bt_rd_req_ready),
    .bt_rd_req_addr  (16'd0),
    .bt_rd_rsp_valid (bt_rd_rsp_valid),
    .bt_rd_rsp_ready (1'b0),
    .bt_rd_rsp_data  (),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  always #5 clk = ~clk;

  // The SoC's AXI4-Lite phase alternates every core cycle.
  always @(posedge clk) begin
    aclk_phase <= ~aclk_phase;
  end

  wire [9:0] controls = {done, irq, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                         bt_wr_ready, bt_rd_req_ready, bt_rd_rsp_valid};
  string names [10] = '{"done", "irq", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                        "s_axi_rvalid", "bt_wr_ready", "bt_rd_req_ready", "bt_rd_rsp_valid"};

  int unknown;

  task automatic check(string when);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if ($isunknown(controls[9 - bit_index])) begin
        $display("%s: %s is %b", when, names[bit_index], controls[9 - bit_index]);
        unknown++;
      end
    end
  endtask

  // Both resets are held for +reset_cycles core cycles (16 unless given), then
  // released together. The outputs are checked at the end of the reset and in
  // every cycle of an idle stretch after it.
  initial begin
    int reset_cycles;
    unknown = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    rst_n = (reset_cycles == 0);
    s_axi_aresetn = (reset_cycles == 0);
    repeat (reset_cycles) @(posedge clk);
    #1 check("in reset");
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (32) begin
      @(negedge clk);
      check("after reset");
    end
    if (unknown != 0) begin
      $error("reset: %0d unknown control outputs", unknown);
    end else begin
      $display("reset: every control output is known");
    end
    $finish;
  end

endmodule
