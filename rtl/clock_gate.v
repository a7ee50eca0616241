// Clock gate built on the kit's latch-based gating cell.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,          // scan shift opens the gate
  output wire gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
