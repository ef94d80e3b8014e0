// =============================================================================
// chilaw_up_extract.sv  TCP header and option window alignment
// =============================================================================

module chilaw_up_extract #(
  parameter int WINDOW_BYTES = 40,
  parameter int WINDOW_REAL  = (WINDOW_BYTES + 3 < 40) ? WINDOW_BYTES + 3 : 40
) (
  input  logic                      clk,
  // frame context, cycle 2
  input  logic                      context_decap,
  input  logic [2:0]                context_tag,
  input  logic                      context_extension,
  input  logic                      context_candidate,
  input  logic [3:0]                context_header_words,
  input  logic                      context_bist,
  // delay line stages 1 to 4
  input  logic [2:1]                stage_valid,
  input  logic [2:1]                stage_sop,
  input  logic [4:1]                stage_eop,
  input  logic [4:1][5:0]           stage_empty,
  input  logic [4:1][511:0]         stage_data,
  // aligned frame, cycle 5
  output logic [8*WINDOW_REAL-1:0]  window,
  output logic [3:0]                data_offset,
  output logic [5:0]                frame_bytes,
  output logic                      syn,
  output logic                      syn_present,
  output logic                      short_header,
  output logic                      late,
  output logic [15:0]               checksum,
  output logic                      decap,
  output logic [2:0]                tag,
  output logic                      extension,
  output logic                      candidate,
  output logic [3:0]                header_words,
  output logic                      bist
);

  // Input bytes 34 to 141 hold TCP header byte 12 up to the last window byte
  // for every header length, since TCP byte 12 sits at 34 + 4 * header_words.
  localparam int SOURCE_FIRST = 34;
  localparam int SOURCE_BYTES = 108;
  localparam int ALIGNED      = 8 + WINDOW_REAL;
  localparam int COARSE       = ALIGNED + 12;
  localparam int COARSE_SETS  = (COARSE + 3) / 4;
  localparam int FINE_SETS    = (ALIGNED + 3) / 4;
  localparam int SLICES       = 8;

  // ---------------------------------------------------------------------------
  // Context, cycle 3
  // ---------------------------------------------------------------------------
  logic       decap_3;
  logic [2:0] tag_3;
  logic       extension_3;
  logic       candidate_3;
  logic [3:0] header_words_3;
  logic       bist_3;

  always_ff @(posedge clk) begin
    decap_3        <= context_decap;
    tag_3          <= context_tag;
    extension_3    <= context_extension;
    candidate_3    <= context_candidate;
    header_words_3 <= context_header_words;
    bist_3         <= context_bist;
  end

  // ---------------------------------------------------------------------------
  // Header word locations, cycle 3
  // ---------------------------------------------------------------------------
  // The first word is in stage 3. A continuation in stage 2 or 1 is the second
  // word, so in cycle 4 the second word is in stage 3 or 2. The third word is
  // then in stage 2 only if both stages hold continuations now, otherwise it
  // can only be in stage 1.
  logic       follows_2;
  logic       follows_1;
  logic [6:0] window_start;
  logic [2:0][8:0] word_end_next;

  assign follows_2 = stage_valid[2] & ~stage_sop[2];
  assign follows_1 = stage_valid[1] & ~stage_sop[1] & ~(stage_valid[2] & stage_sop[2]);

  // Distance from the first window byte (42 + 4 * header_words) to the end of
  // header words 0, 1 and 2 (64, 128 and 192 bytes into the frame)
  assign window_start = 7'd42 + {1'b0, header_words_3, 2'b00};

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      word_end_next[word] = 9'(64 * (word + 1)) - {2'b00, window_start};
    end
  end

  // ---------------------------------------------------------------------------
  // Registers for cycle 4
  // ---------------------------------------------------------------------------
  logic                        decap_4;
  logic [2:0]                  tag_4;
  logic                        extension_4;
  logic                        candidate_4;
  logic [3:0]                  header_words_4;
  logic                        bist_4;
  logic                        second_seen;
  logic [2:0][8:0]             word_end;
  logic [SLICES-1:0]           second_late;
  logic [SLICES-1:0]           second_early;
  logic [1:0]                  third_early;
  logic [4*COARSE_SETS-1:0]    coarse_select;
  logic [4*FINE_SETS-1:0]      fine_select;

  always_ff @(posedge clk) begin
    decap_4        <= decap_3;
    tag_4          <= tag_3;
    extension_4    <= extension_3;
    candidate_4    <= candidate_3;
    header_words_4 <= header_words_3;
    bist_4         <= bist_3;
    second_seen    <= follows_2 | follows_1;
    word_end       <= word_end_next;
  end

  // Select copies, one per slice of the data they steer. The keep attribute
  // stops synthesis from merging them back into one flop.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_second_copy
    (* keep *)
    always_ff @(posedge clk) begin
      second_late[slice]  <= ~follows_2;
      second_early[slice] <= follows_2;
    end
  end

  for (genvar slice = 0; slice < 2; slice++) begin : g_third_copy
    (* keep *)
    always_ff @(posedge clk) begin
      third_early[slice] <= follows_2 & follows_1;
    end
  end

  // One-hot shift selects, one copy per 4 aligned bytes: 16-byte steps from
  // header_words bits 3:2 and 4-byte steps from bits 1:0
  for (genvar set = 0; set < COARSE_SETS; set++) begin : g_coarse_copy
    (* keep *)
    always_ff @(posedge clk) begin
      coarse_select[4*set +: 4] <= 4'b0001 << header_words_3[3:2];
    end
  end

  for (genvar set = 0; set < FINE_SETS; set++) begin : g_fine_copy
    (* keep *)
    always_ff @(posedge clk) begin
      fine_select[4*set +: 4] <= 4'b0001 << header_words_3[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Header words, cycle 4
  // ---------------------------------------------------------------------------
  logic [511:0] second_data;
  logic         second_eop;
  logic [111:0] third_head;
  logic         third_seen;
  logic         third_eop;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      second_data[511 - 64 * slice -: 64] = ({64{second_late[slice]}} & stage_data[2][511 - 64 * slice -: 64])
                                          | ({64{second_early[slice]}} & stage_data[3][511 - 64 * slice -: 64]);
    end
  end

  assign second_eop = second_late[0] ? stage_eop[2] : stage_eop[3];

  assign third_head[111:56] = third_early[0] ? stage_data[2][511:456] : stage_data[1][511:456];
  assign third_head[55:0]   = third_early[1] ? stage_data[2][455:400] : stage_data[1][455:400];
  assign third_eop          = third_early[0] ? stage_eop[2] : stage_eop[1];
  assign third_seen         = third_early[0]
                            | (stage_valid[1] & ~stage_sop[1] & ~(stage_valid[2] & stage_sop[2]));

  // ---------------------------------------------------------------------------
  // Timing and frame end
  // ---------------------------------------------------------------------------
  // Distance from the first window byte to the frame end, negative when the
  // frame ends inside the 20-byte TCP header. Each stage that can hold the
  // last header word gets its own subtraction, so the word selects come after.
  logic       late_next;
  logic [8:0] first_distance;
  logic [3:2][8:0] second_distance;
  logic [2:1][8:0] third_distance;
  logic [8:0] second_end;
  logic [8:0] third_end;
  logic [8:0] distance;
  logic [5:0] frame_bytes_next;

  assign late_next = ~stage_eop[4] & (~second_seen | (~second_eop & ~third_seen));

  assign first_distance     = word_end[0] - {3'b000, stage_empty[4]};
  assign second_distance[3] = word_end[1] - {3'b000, stage_empty[3]};
  assign second_distance[2] = word_end[1] - {3'b000, stage_empty[2]};
  assign third_distance[2]  = word_end[2] - {3'b000, stage_empty[2]};
  assign third_distance[1]  = word_end[2] - {3'b000, stage_empty[1]};
  assign second_end         = second_late[0] ? second_distance[2] : second_distance[3];
  assign third_end          = third_early[0] ? third_distance[2] : third_distance[1];

  always_comb begin
    if (stage_eop[4]) begin
      distance = first_distance;
    end else if (second_eop) begin
      distance = second_end;
    end else if (third_seen & third_eop) begin
      distance = third_end;
    end else begin
      distance = 9'd255;
    end
  end

  always_comb begin
    if (distance[8]) begin
      frame_bytes_next = 6'd0;
    end else if (distance[7:6] != 2'b00) begin
      frame_bytes_next = 6'd63;
    end else begin
      frame_bytes_next = distance[5:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment
  // ---------------------------------------------------------------------------
  // Byte i of the result is TCP header byte 12 + i, which is source byte
  // i + 4 * header_words. It is taken in a 16-byte and a 4-byte step.
  logic [8*SOURCE_BYTES-1:0] source;
  logic [8*COARSE-1:0]       coarse;
  logic [8*ALIGNED-1:0]      aligned;

  assign source = {stage_data[4][8*(64-SOURCE_FIRST)-1:0], second_data, third_head};

  always_comb begin
    for (int index = 0; index < COARSE; index++) begin
      coarse[8*(COARSE-index)-1 -: 8] = 8'd0;
      for (int step = 0; step < 4; step++) begin
        if (index + 16 * step < SOURCE_BYTES) begin
          if (coarse_select[4 * (index / 4) + step]) begin
            coarse[8*(COARSE-index)-1 -: 8] = coarse[8*(COARSE-index)-1 -: 8]
                                            | source[8*(SOURCE_BYTES-index-16*step)-1 -: 8];
          end
        end
      end
    end
    for (int index = 0; index < ALIGNED; index++) begin
      aligned[8*(ALIGNED-index)-1 -: 8] = 8'd0;
      for (int step = 0; step < 4; step++) begin
        if (fine_select[4 * (index / 4) + step]) begin
          aligned[8*(ALIGNED-index)-1 -: 8] = aligned[8*(ALIGNED-index)-1 -: 8]
                                            | coarse[8*(COARSE-index-4*step)-1 -: 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Aligned frame, cycle 5
  // ---------------------------------------------------------------------------
  // TCP data offset and SYN flag are bytes 12 and 13, the checksum bytes 16
  // and 17. A SYN flag is present when the frame reaches 6 bytes before the
  // first window byte.
  always_ff @(posedge clk) begin
    window       <= aligned[8*WINDOW_REAL-1:0];
    data_offset  <= aligned[8*ALIGNED-1 -: 4];
    frame_bytes  <= frame_bytes_next;
    syn          <= aligned[8*ALIGNED-15];
    syn_present  <= $signed(distance) >= -9'sd6;
    short_header <= distance[8];
    late         <= late_next;
    checksum     <= aligned[8*(ALIGNED-4)-1 -: 16];
    decap        <= decap_4;
    tag          <= tag_4;
    extension    <= extension_4;
    candidate    <= candidate_4;
    header_words <= header_words_4;
    bist         <= bist_4;
  end

endmodule
