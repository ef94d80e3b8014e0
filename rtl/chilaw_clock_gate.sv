// =============================================================================
// chilaw_clock_gate.sv  Integrated clock gate with scan enable
// =============================================================================

module chilaw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  // The scan enable opens the gate in shift alone, so that registers which
  // hold through their gate keep holding in memory BIST and in scan capture
  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .CLK  (clk)
  );

endmodule
