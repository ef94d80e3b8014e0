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
  // Stage 1: 8-byte steps
  // ---------------------------------------------------------------------------
  // The fine shift is kept in one register copy per 64-bit slice, so that no
  // single flop drives the select lines of all 512 output bits.
  logic [2:0]   fine_shift [8];
  logic [575:0] coarse_word;
  logic [1023:0] joined;
  logic [575:0] coarse_next;

  assign joined = {data_high, data_low};

  always_comb begin
    coarse_next = joined[1023 -: 576];
    for (int step = 1; step < 8; step++) begin
      if (shift_amount[5:3] == 3'(step)) begin
        coarse_next = joined[1023 - 64 * step -: 576];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      coarse_word <= coarse_next;
      for (int slice = 0; slice < 8; slice++) begin
        fine_shift[slice] <= shift_amount[2:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: byte steps
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int slice = 0; slice < 8; slice++) begin
        result[511 - 64 * slice -: 64] <= coarse_word[575 - 64 * slice -: 64];
        for (int step = 1; step < 8; step++) begin
          if (fine_shift[slice] == 3'(step)) begin
            result[511 - 64 * slice -: 64] <= coarse_word[575 - 64 * slice - 8 * step -: 64];
          end
        end
      end
    end
  end

endmodule
