// ============================================================================
// accb_clk_gate.sv : clock gate wrapper on the kit's latch gate
// ============================================================================

module accb_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The kit cell is instantiated so that every simulator sees its latch.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
