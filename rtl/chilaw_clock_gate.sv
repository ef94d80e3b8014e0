// =============================================================================
// chilaw_clock_gate.sv  Integrated clock gate with scan enable
// =============================================================================

module chilaw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // test_mode holds the gate open so that scan shift reaches every flop
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk)
  );

endmodule
