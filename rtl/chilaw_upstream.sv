// =============================================================================
// chilaw_upstream.sv  Upstream decapsulation and MSS clamp
// =============================================================================

// The option window takes 24 to 40 bytes. The walk must fit the 8 stages
// that the latency leaves, so ceil(OPTION_WINDOW_BYTES / SCAN_BYTES_PER_STAGE)
// is at most 8.
module chilaw_upstream #(
  parameter int OPTION_WINDOW_BYTES  = 24,
  parameter int SCAN_BYTES_PER_STAGE = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         scan_enable,
  // MAC receive
  input  logic         mrx_valid,
  output logic         mrx_ready,
  input  logic         mrx_sop,
  input  logic         mrx_eop,
  input  logic [5:0]   mrx_empty,
  input  logic [511:0] mrx_data,
  // classifier
  output logic         cls_valid,
  input  logic         cls_ready,
  output logic         cls_sop,
  output logic         cls_eop,
  output logic [5:0]   cls_empty,
  output logic [511:0] cls_data,
  output logic [2:0]   cls_tag,
  // clamp lookup (latency 3)
  output logic         clamp_lookup_valid,
  output logic [11:0]  clamp_lookup_index,
  input  logic [15:0]  clamp_entry,
  // configuration responses
  input  logic         response_valid,
  input  logic [63:0]  response_data,
  output logic         response_taken,
  // memory BIST and counters
  input  logic         bist_active,
  output logic         drop_pulse,
  output logic         late_pulse
);

  // Every word leaves UPSTREAM_LATENCY cycles after it was accepted, except a
  // decapsulated word whose next word of the frame arrives later than that
  // allows. Such a word leaves 4 cycles after its next word was accepted.
  // Cycles are counted from the first word of a frame in the capture register
  // (cycle 1), and the frame context travels in step with that word, which is
  // in delay stage k in cycle k.
  //
  //   1       capture, PPPoE and IP check, clamp lookup request
  //   2 to 3  second and third header words arrive
  //   4       one idle cycle allowed among them, TCP header and window aligned
  //   5       clamp entry, limit and decode of the first walk positions
  //   6 to 13 walk, SCAN_BYTES_PER_STAGE positions per stage
  //   14      outcome, MSS compare, checksum update, patch byte selects
  //   15      patch into the classifier registers
  //   16      on the classifier pins
  //
  // The delay line holds stages 2 to 13, and the realignment shifter takes 14
  // and 15 with the next word of the frame still in the delay line, or with
  // the word held in stage 13 until its next word enters stage 1.
  localparam int UPSTREAM_LATENCY = 16;
  localparam int LAST_STAGE       = UPSTREAM_LATENCY - 3;
  localparam int SCAN_SLOTS       = UPSTREAM_LATENCY - 8;

  // An option that starts inside the window is examined whole, so its length
  // and MSS value can lie up to 3 bytes past the window, though never past
  // byte 40 of the options.
  localparam int WINDOW_REAL = (OPTION_WINDOW_BYTES + 3 < 40) ? OPTION_WINDOW_BYTES + 3 : 40;

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------
  logic         word_valid;
  logic         word_sop;
  logic         word_eop;
  logic [5:0]   word_empty;
  logic [511:0] word_data;

  chilaw_up_capture u_capture (
    .clk        (clk),
    .rst        (rst),
    .port_block (port_block),
    .mrx_valid  (mrx_valid),
    .mrx_ready  (mrx_ready),
    .mrx_sop    (mrx_sop),
    .mrx_eop    (mrx_eop),
    .mrx_empty  (mrx_empty),
    .mrx_data   (mrx_data),
    .word_valid (word_valid),
    .word_sop   (word_sop),
    .word_eop   (word_eop),
    .word_empty (word_empty),
    .word_data  (word_data)
  );

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------
  logic       word_decap;
  logic       sop_candidate;
  logic [3:0] sop_header_words;
  logic       context_decap;
  logic [2:0] context_tag;
  logic       context_extension;
  logic       context_candidate;
  logic [3:0] context_header_words;
  logic       context_bist;

  chilaw_up_classify u_classify (
    .clk                  (clk),
    .rst                  (rst),
    .word_valid           (word_valid),
    .word_sop             (word_sop),
    .word_eop             (word_eop),
    .word_empty           (word_empty),
    .word_data            (word_data),
    .bist_active          (bist_active),
    .word_decap           (word_decap),
    .sop_candidate        (sop_candidate),
    .sop_header_words     (sop_header_words),
    .context_decap        (context_decap),
    .context_tag          (context_tag),
    .context_extension    (context_extension),
    .context_candidate    (context_candidate),
    .context_header_words (context_header_words),
    .context_bist         (context_bist),
    .clamp_lookup_valid   (clamp_lookup_valid),
    .clamp_lookup_index   (clamp_lookup_index)
  );

  chilaw_up_late_tracker u_late (
    .clk              (clk),
    .rst              (rst),
    .word_valid       (word_valid),
    .word_sop         (word_sop),
    .word_eop         (word_eop),
    .word_empty       (word_empty),
    .word_data        (word_data),
    .sop_candidate    (sop_candidate),
    .sop_header_words (sop_header_words),
    .bist_active      (bist_active),
    .late_pulse       (late_pulse)
  );

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  logic [LAST_STAGE:1]        stage_valid;
  logic [LAST_STAGE:1]        stage_sop;
  logic [LAST_STAGE:1]        stage_eop;
  logic [LAST_STAGE:1][5:0]   stage_empty;
  logic [LAST_STAGE:1]        stage_decap;
  logic [LAST_STAGE:1][511:0] stage_data;

  chilaw_up_delay_line #(
    .LAST_STAGE (LAST_STAGE)
  ) u_delay_line (
    .clk         (clk),
    .rst         (rst),
    .scan_enable (scan_enable),
    .in_valid    (word_valid),
    .in_sop      (word_sop),
    .in_eop      (word_eop),
    .in_empty    (word_empty),
    .in_decap    (word_decap),
    .in_data     (word_data),
    .stage_valid (stage_valid),
    .stage_sop   (stage_sop),
    .stage_eop   (stage_eop),
    .stage_empty (stage_empty),
    .stage_decap (stage_decap),
    .stage_data  (stage_data)
  );

  // ---------------------------------------------------------------------------
  // Option scan
  // ---------------------------------------------------------------------------
  logic [8*WINDOW_REAL-1:0]         window;
  logic [3:0]                       data_offset;
  logic [5:0]                       frame_bytes;
  logic                             syn;
  logic                             syn_present;
  logic                             short_header;
  logic                             late;
  logic [15:0]                      checksum;
  logic                             decap;
  logic [2:0]                       tag;
  logic                             extension;
  logic                             candidate;
  logic [3:0]                       header_words;
  logic                             bist;

  chilaw_up_extract #(
    .WINDOW_BYTES (OPTION_WINDOW_BYTES),
    .WINDOW_REAL  (WINDOW_REAL)
  ) u_extract (
    .clk                  (clk),
    .context_decap        (context_decap),
    .context_tag          (context_tag),
    .context_extension    (context_extension),
    .context_candidate    (context_candidate),
    .context_header_words (context_header_words),
    .context_bist         (context_bist),
    .stage_valid          (stage_valid[2:1]),
    .stage_sop            (stage_sop[2:1]),
    .stage_eop            (stage_eop[4:1]),
    .stage_empty          (stage_empty[4:1]),
    .stage_data           (stage_data[4:1]),
    .window               (window),
    .data_offset          (data_offset),
    .frame_bytes          (frame_bytes),
    .syn                  (syn),
    .syn_present          (syn_present),
    .short_header         (short_header),
    .late                 (late),
    .checksum             (checksum),
    .decap                (decap),
    .tag                  (tag),
    .extension            (extension),
    .candidate            (candidate),
    .header_words         (header_words),
    .bist                 (bist)
  );

  logic        result_scan;
  logic [2:0]  result_tag;
  logic        result_malformed;
  logic        result_window;
  logic        result_found;
  logic [5:0]  result_position;
  logic [15:0] result_value;
  logic [15:0] result_even_partial;
  logic [15:0] result_odd_partial;
  logic [15:0] result_entry;
  logic [3:0]  result_header_words;

  chilaw_up_scanner #(
    .WINDOW_BYTES    (OPTION_WINDOW_BYTES),
    .BYTES_PER_STAGE (SCAN_BYTES_PER_STAGE),
    .STAGE_SLOTS     (SCAN_SLOTS),
    .WINDOW_REAL     (WINDOW_REAL)
  ) u_scanner (
    .clk                 (clk),
    .window              (window),
    .data_offset         (data_offset),
    .frame_bytes         (frame_bytes),
    .syn                 (syn),
    .syn_present         (syn_present),
    .short_header        (short_header),
    .late                (late),
    .checksum            (checksum),
    .decap               (decap),
    .tag                 (tag),
    .extension           (extension),
    .candidate           (candidate),
    .header_words        (header_words),
    .bist                (bist),
    .bist_active         (bist_active),
    .clamp_entry         (clamp_entry),
    .result_scan         (result_scan),
    .result_tag          (result_tag),
    .result_malformed    (result_malformed),
    .result_window       (result_window),
    .result_found        (result_found),
    .result_position     (result_position),
    .result_value        (result_value),
    .result_even_partial (result_even_partial),
    .result_odd_partial  (result_odd_partial),
    .result_entry        (result_entry),
    .result_header_words (result_header_words)
  );

  // ---------------------------------------------------------------------------
  // Realignment
  // ---------------------------------------------------------------------------
  logic                        shift_valid;
  logic                        shift_first;
  logic [5:0]                  shift_empty;
  logic [1:0]                  shift_index;
  logic                        out_valid;
  logic                        out_sop;
  logic                        out_eop;
  logic [5:0]                  out_empty;
  logic [511:0]                out_data;
  logic [LAST_STAGE-1:1][63:0] ahead_head;

  for (genvar stage = 1; stage < LAST_STAGE; stage++) begin : g_head
    assign ahead_head[stage] = stage_data[stage][511:448];
  end

  chilaw_up_realign #(
    .LOOKAHEAD (LAST_STAGE - 1)
  ) u_realign (
    .clk            (clk),
    .rst            (rst),
    .scan_enable    (scan_enable),
    .word_valid     (stage_valid[LAST_STAGE]),
    .word_sop       (stage_sop[LAST_STAGE]),
    .word_eop       (stage_eop[LAST_STAGE]),
    .word_empty     (stage_empty[LAST_STAGE]),
    .word_decap     (stage_decap[LAST_STAGE]),
    .word_data      (stage_data[LAST_STAGE]),
    .entering_sop   (stage_sop[LAST_STAGE-1]),
    .entering_decap (stage_decap[LAST_STAGE-1]),
    .ahead_valid    (stage_valid[LAST_STAGE-1:1]),
    .ahead_eop      (stage_eop[LAST_STAGE-1:1]),
    .ahead_empty    (stage_empty[LAST_STAGE-1:1]),
    .ahead_head     (ahead_head),
    .shift_valid    (shift_valid),
    .shift_first    (shift_first),
    .shift_empty    (shift_empty),
    .shift_index    (shift_index),
    .out_valid      (out_valid),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_empty      (out_empty),
    .out_data       (out_data)
  );

  // ---------------------------------------------------------------------------
  // Clamp decision
  // ---------------------------------------------------------------------------
  logic        first_patch;
  logic [7:0]  first_value_position;
  logic [3:0]  first_header_words;
  logic        frame_patch;
  logic [7:0]  frame_value_position;
  logic [3:0]  frame_header_words;
  logic [2:0]  frame_tag;
  logic [15:0] frame_mss;
  logic [15:0] frame_checksum;

  chilaw_up_clamp u_clamp (
    .clk                  (clk),
    .rst                  (rst),
    .scan_enable          (scan_enable),
    .result_scan          (result_scan),
    .result_tag           (result_tag),
    .result_malformed     (result_malformed),
    .result_window        (result_window),
    .result_found         (result_found),
    .result_position      (result_position),
    .result_value         (result_value),
    .result_even_partial  (result_even_partial),
    .result_odd_partial   (result_odd_partial),
    .result_entry         (result_entry),
    .result_header_words  (result_header_words),
    .first_word           (shift_first),
    .first_patch          (first_patch),
    .first_value_position (first_value_position),
    .first_header_words   (first_header_words),
    .frame_patch          (frame_patch),
    .frame_value_position (frame_value_position),
    .frame_header_words   (frame_header_words),
    .frame_tag            (frame_tag),
    .frame_mss            (frame_mss),
    .frame_checksum       (frame_checksum)
  );

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  chilaw_up_output u_output (
    .clk                  (clk),
    .rst                  (rst),
    .port_block           (port_block),
    .scan_enable          (scan_enable),
    .shift_valid          (shift_valid),
    .shift_first          (shift_first),
    .shift_empty          (shift_empty),
    .shift_index          (shift_index),
    .first_patch          (first_patch),
    .first_value_position (first_value_position),
    .first_header_words   (first_header_words),
    .frame_patch          (frame_patch),
    .frame_value_position (frame_value_position),
    .frame_header_words   (frame_header_words),
    .out_valid            (out_valid),
    .out_sop              (out_sop),
    .out_eop              (out_eop),
    .out_empty            (out_empty),
    .out_data             (out_data),
    .frame_tag            (frame_tag),
    .frame_mss            (frame_mss),
    .frame_checksum       (frame_checksum),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .response_taken       (response_taken),
    .cls_valid            (cls_valid),
    .cls_ready            (cls_ready),
    .cls_sop              (cls_sop),
    .cls_eop              (cls_eop),
    .cls_empty            (cls_empty),
    .cls_data             (cls_data),
    .cls_tag              (cls_tag),
    .drop_pulse           (drop_pulse)
  );

endmodule
