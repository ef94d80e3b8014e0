// =============================================================================
// chilaw_realign_shifter.sv  Two-stage byte realignment of a bus word
// =============================================================================

module chilaw_realign_shifter (
  input  logic         clk,
  input  logic         advance,
  input  logic [5:0]   shift_amount,
  input  logic [511:0] data_high,
  input  logic [511:0] data_low,
  output logic [511:0] result
);

  // result byte i is byte (i + shift_amount) of {data_high, data_low}

  // ---------------------------------------------------------------------------
  // Stage 1: 32, 16 and 8-byte steps
  // ---------------------------------------------------------------------------
  logic [1023:0] joined;
  logic [767:0]  step_32;
  logic [639:0]  step_16;
  logic [575:0]  coarse_next;
  logic [575:0]  coarse_word;

  assign joined      = {data_high, data_low};
  assign step_32     = shift_amount[5] ? joined[1023 - 256 -: 768] : joined[1023 -: 768];
  assign step_16     = shift_amount[4] ? step_32[767 - 128 -: 640] : step_32[767 -: 640];
  assign coarse_next = shift_amount[3] ? step_16[639 - 64 -: 576] : step_16[639 -: 576];

  // The fine shift is kept in one register copy per 64-bit slice, so that no
  // single flop drives the select lines of all 512 output bits.
  (* keep *) logic [2:0] fine_shift [8];

  always_ff @(posedge clk) begin
    if (advance) begin
      coarse_word <= coarse_next;
      for (int slice = 0; slice < 8; slice++) begin
        fine_shift[slice] <= shift_amount[2:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: 4, 2 and 1-byte steps
  // ---------------------------------------------------------------------------
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic [127:0] window;
    logic [95:0]  step_4;
    logic [79:0]  step_2;
    logic [63:0]  step_1;

    assign window = coarse_word[575 - 64 * slice -: 128];
    assign step_4 = fine_shift[slice][2] ? window[127 - 32 -: 96] : window[127 -: 96];
    assign step_2 = fine_shift[slice][1] ? step_4[95 - 16 -: 80] : step_4[95 -: 80];
    assign step_1 = fine_shift[slice][0] ? step_2[79 - 8 -: 64] : step_2[79 -: 64];

    always_ff @(posedge clk) begin
      if (advance) begin
        result[511 - 64 * slice -: 64] <= step_1;
      end
    end
  end

endmodule
