// The AXI4-Lite clock and the two resets of the tile. clk_axi is clk gated by the
// registered aclk_phase, so it follows the SoC's own AXI4-Lite clock and needs no
// reset. rst_n becomes a request that covers whole AXI4-Lite periods and is taken in
// two stages: core_rdy_n drops the request-channel readies, and core_rst follows one
// AXI4-Lite period later. s_axi_aresetn is handled the same way on clk_axi.

module clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic aclk_phase,
  input  logic scan_en,
  output logic clk_axi,
  output logic aclk_edge,
  output logic core_rdy_n,
  output logic core_rst,
  output logic axi_rdy_n,
  output logic axi_rst
);

  logic phase;
  logic rst_sample;
  logic rst_sample_last;
  logic core_request;
  logic aresetn_sample;
  logic axi_request;
  logic axi_hold;

  // Divider
  always_ff @(posedge clk) begin
    phase <= aclk_phase;
  end

  assign aclk_edge = phase;

  clk_gate u_axi_gate (
    .clk     (clk),
    .en      (phase),
    .test_en (scan_en),
    .gclk    (clk_axi)
  );

  // Core reset request
  always_ff @(posedge clk) begin
    rst_sample <= rst_n;
    rst_sample_last <= rst_sample;
  end

  assign core_request = !(rst_sample && rst_sample_last);

  // The stages move at the core edge halfway between two clk_axi edges. The ready
  // registers behind them, on clk and on clk_axi alike, then drop at the next
  // clk_axi edge, one core cycle before core_rst rises.
  always_ff @(posedge clk) begin
    if (!aclk_edge) begin
      core_rdy_n <= core_request || (core_rdy_n && !core_rst);
      core_rst <= core_rdy_n && (core_request || !core_rst);
    end
  end

  // AXI4-Lite channel reset
  always_ff @(posedge clk_axi) begin
    aresetn_sample <= s_axi_aresetn;
    axi_hold <= axi_request || (axi_hold && !axi_rst);
    axi_rst <= axi_hold && (axi_request || !axi_rst);
  end

  assign axi_request = !aresetn_sample;

  // The port register already drops the readies, so they fall one clk_axi edge
  // before axi_rst rises.
  assign axi_rdy_n = axi_request || axi_hold;

endmodule
