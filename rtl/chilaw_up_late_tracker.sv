// =============================================================================
// chilaw_up_late_tracker.sv  Count of SYN frames too slow to clamp
// =============================================================================

module chilaw_up_late_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic [5:0]   word_empty,
  input  logic [511:0] word_data,
  input  logic         sop_candidate,
  input  logic [3:0]   sop_header_words,
  input  logic         bist_active,
  output logic         late_pulse
);

  // The frame is followed from its first word in the capture register (cycle
  // 1). It is late when the second word is not in by cycle 3 or the third by
  // cycle 4, and its SYN flag (TCP byte 13, at 35 + 4 * header_words) can
  // arrive much later than that. BIST is sampled in cycles 1 and 5, as for the
  // tag.
  logic       active;
  logic [2:0] cycle;
  logic [1:0] words;
  logic       ended;
  logic [3:0] header_words;
  logic       syn_known;
  logic       syn;
  logic       late;
  logic       bist;
  logic       reported;

  // ---------------------------------------------------------------------------
  // SYN flag
  // ---------------------------------------------------------------------------
  logic       start;
  logic       follow;
  logic [5:0] first_flag_byte;
  logic [5:0] second_flag_byte;
  logic       first_syn_known;
  logic       first_syn;
  logic       second_syn_known;
  logic       second_syn;

  assign start  = word_valid & word_sop;
  assign follow = word_valid & ~word_sop;

  assign first_flag_byte  = 6'd35 + {sop_header_words[2:0], 2'b00};
  assign second_flag_byte = 6'd3 + {header_words[2:0], 2'b00};

  assign first_syn_known  = ~sop_header_words[3];
  assign first_syn        = word_data[9'd505 - {first_flag_byte, 3'b000}]
                          & (~word_eop | ({1'b0, first_flag_byte} < 7'd64 - {1'b0, word_empty}));
  assign second_syn_known = follow & (words == 2'd1) & header_words[3];
  assign second_syn       = word_data[9'd505 - {second_flag_byte, 3'b000}]
                          & (~word_eop | ({1'b0, second_flag_byte} < 7'd64 - {1'b0, word_empty}));

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  logic [2:0] cycle_now;
  logic [1:0] words_now;
  logic       ended_now;
  logic       late_now;
  logic       syn_known_now;
  logic       syn_now;
  logic       bist_now;
  logic       fire;

  assign cycle_now     = (cycle == 3'd7) ? cycle : cycle + 3'd1;
  assign words_now     = (follow & (words != 2'd3)) ? words + 2'd1 : words;
  assign ended_now     = ended | (follow & word_eop);
  assign late_now      = late | (~ended_now & (((cycle_now == 3'd3) & (words_now < 2'd2))
                                             | ((cycle_now == 3'd4) & (words_now < 2'd3))));
  assign syn_known_now = syn_known | second_syn_known;
  assign syn_now       = syn | (second_syn_known & second_syn);
  assign bist_now      = bist | ((cycle_now == 3'd5) & bist_active);
  assign fire          = active & ~reported & late_now & syn_known_now & syn_now & ~bist_now & (cycle_now >= 3'd5);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      late_pulse <= 1'b0;
    end else begin
      late_pulse <= fire;
      if (start) begin
        active <= sop_candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cycle        <= 3'd1;
      words        <= 2'd1;
      ended        <= word_eop;
      header_words <= sop_header_words;
      syn_known    <= first_syn_known;
      syn          <= first_syn_known & first_syn;
      late         <= 1'b0;
      bist         <= bist_active;
      reported     <= 1'b0;
    end else begin
      cycle        <= cycle_now;
      words        <= words_now;
      ended        <= ended_now;
      syn_known    <= syn_known_now;
      syn          <= syn_now;
      late         <= late_now;
      bist         <= bist_now;
      reported     <= reported | fire;
    end
  end

endmodule
