// =============================================================================
// chilaw_up_capture.sv  MAC receive capture registers and framing
// =============================================================================

module chilaw_up_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         mrx_valid,
  output logic         mrx_ready,
  input  logic         mrx_sop,
  input  logic         mrx_eop,
  input  logic [5:0]   mrx_empty,
  input  logic [511:0] mrx_data,
  output logic         word_valid,
  output logic         word_sop,
  output logic         word_eop,
  output logic [5:0]   word_empty,
  output logic [511:0] word_data
);

  logic capture_valid;
  logic capture_ready;
  logic accepted;
  logic in_frame;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    mrx_ready <= ~port_block;
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  // The capture registers take no reset so that each pin sees only a buffer
  // before its flop. The word is qualified with the registered ready instead.
  always_ff @(posedge clk) begin
    capture_valid <= mrx_valid;
    capture_ready <= mrx_ready;
    word_sop      <= mrx_sop;
    word_eop      <= mrx_eop;
    word_empty    <= mrx_empty;
    word_data     <= mrx_data;
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  assign accepted   = capture_valid & capture_ready;
  assign word_valid = accepted & (word_sop | in_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else if (word_valid) begin
      in_frame <= ~word_eop;
    end
  end

endmodule
