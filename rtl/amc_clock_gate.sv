// Clock gate with test enable, the kit's latch-based gate
module amc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(en),
    .SCE(scan_en),
    .GCLK(gclk)
  );

endmodule
