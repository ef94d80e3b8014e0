// =============================================================================
// ICGx1_ASAP7_75t_R.v  Simulation model of the ASAP7 clock gate cell
// =============================================================================

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Enable latch, open while the clock is low. Plain Verilog keeps the model
  // readable by every Icarus language setting, so the latch warning is waived.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
