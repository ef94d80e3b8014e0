// =============================================================================
// chilaw_up_realign.sv  PPPoE header removal at the delay line end
// =============================================================================

module chilaw_up_realign
  import chilaw_mtu_pkg::*;
#(
  parameter int LOOKAHEAD = 12
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_enable,
  // last delay line stage
  input  logic                       word_valid,
  input  logic                       word_sop,
  input  logic                       word_eop,
  input  logic [5:0]                 word_empty,
  input  logic                       word_decap,
  input  logic [511:0]               word_data,
  // word entering the last stage
  input  logic                       entering_sop,
  input  logic                       entering_decap,
  // earlier stages, nearest at index LOOKAHEAD
  input  logic [LOOKAHEAD:1]         ahead_valid,
  input  logic [LOOKAHEAD:1]         ahead_eop,
  input  logic [LOOKAHEAD:1][5:0]    ahead_empty,
  input  logic [LOOKAHEAD:1][63:0]   ahead_head,
  // first shifter stage
  output logic                       shift_valid,
  output logic                       shift_first,
  output logic [5:0]                 shift_empty,
  output logic [1:0]                 shift_index,
  // second shifter stage
  output logic                       out_valid,
  output logic                       out_sop,
  output logic                       out_eop,
  output logic [5:0]                 out_empty,
  output logic [511:0]               out_data
);

  // ---------------------------------------------------------------------------
  // Next word of the frame
  // ---------------------------------------------------------------------------
  // A decapsulated word takes the first 8 bytes of the next word of its frame,
  // which is the nearest valid stage behind it.
  //
  // Stages 2 and up hold now what the stages in front of them held one cycle
  // ago, so the nearest valid one among them is picked a cycle early from
  // registered valid bits. Only stage 1, the capture register, is new.
  logic [LOOKAHEAD:2] early_pick;
  logic [LOOKAHEAD:2] early_pick_next;
  logic               early_found;
  logic [LOOKAHEAD:1] pick;
  logic               next_short;
  logic [2:0]         next_tail;
  logic [63:0]        next_head;

  always_comb begin
    for (int stage = 2; stage <= LOOKAHEAD; stage++) begin
      early_pick_next[stage] = ahead_valid[stage-1];
      for (int nearer = stage; nearer < LOOKAHEAD; nearer++) begin
        early_pick_next[stage] = early_pick_next[stage] & ~ahead_valid[nearer];
      end
    end
  end

  always_ff @(posedge clk) begin
    early_pick <= early_pick_next;
  end

  assign early_found = |early_pick;
  assign pick        = {early_pick, ~early_found & ahead_valid[1]};

  // A next word that ends the frame with 8 bytes or fewer (empty 56 or more)
  // leaves its slot idle, and the remaining empty count is its low 3 bits.
  logic [6*LOOKAHEAD-1:0]  empty_bits;
  logic [64*LOOKAHEAD-1:0] head_bits;

  assign empty_bits = ahead_empty;
  assign head_bits  = ahead_head;

  always_comb begin
    next_short = 1'b0;
    next_tail  = 3'd0;
    next_head  = 64'd0;
    for (int stage = 1; stage <= LOOKAHEAD; stage++) begin
      if (pick[stage]) begin
        next_short = next_short | (ahead_eop[stage] & (&empty_bits[6 * stage - 3 +: 3]));
        next_tail  = next_tail | empty_bits[6 * stage - 6 +: 3];
        next_head  = next_head | head_bits[64 * stage - 64 +: 64];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Wait for the next word
  // ---------------------------------------------------------------------------
  // A decapsulated word without eop and with no valid stage behind it stays in
  // the last stage, whose gate holds it while idle cycles enter, and leaves
  // when the next word of its frame reaches stage 1. That word is the first to
  // arrive behind the waiting one, so the last stage takes no word during the
  // wait and the output slot is free when it leaves.
  logic stall;
  logic resume;
  logic load;
  logic waiting;

  assign stall  = word_valid & word_decap & ~word_eop & ~early_found & ~ahead_valid[1];
  assign resume = waiting & ahead_valid[1];
  assign load   = (word_valid & ~stall) | resume;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= stall | (waiting & ~ahead_valid[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Output framing
  // ---------------------------------------------------------------------------
  // A decapsulated frame is 8 bytes shorter. When its last word holds 8 bytes
  // or fewer, that slot stays idle and the word before it ends the frame.
  logic       load_valid;
  logic       load_eop;
  logic [5:0] load_empty;

  always_comb begin
    load_valid = load;
    load_eop   = word_eop;
    load_empty = word_empty;
    if (word_decap) begin
      if (word_eop) begin
        load_valid = load & ~(&word_empty[5:3]);
        load_empty = {word_empty[5:3] + 3'd1, word_empty[2:0]};
      end else if (next_short) begin
        load_eop   = 1'b1;
        load_empty = {3'b000, next_tail};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sideband
  // ---------------------------------------------------------------------------
  // The walk result travels in step with the delay line, so the frame decision
  // loads when the first word of a frame is due in the first shifter stage,
  // also when that word waits.
  logic shift_sop;
  logic shift_eop;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      shift_first <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      shift_valid <= load_valid;
      shift_first <= word_valid & word_sop;
      out_valid   <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift_sop   <= word_sop;
      shift_eop   <= load_eop;
      shift_empty <= load_empty;
      if (word_sop) begin
        shift_index <= 2'd0;
      end else if (shift_index != 2'd3) begin
        shift_index <= shift_index + 2'd1;
      end
    end
    out_sop   <= shift_sop;
    out_eop   <= shift_eop;
    out_empty <= shift_empty;
  end

  // ---------------------------------------------------------------------------
  // First word
  // ---------------------------------------------------------------------------
  // The shift by 8 bytes would also move the addresses. In the first word of a
  // decapsulated frame bytes 8 to 19 take the addresses and bytes 20 and 21
  // the Ethertype, so the shifted word starts with addresses and Ethertype.
  // PPP protocol 0x0021 and 0x0057 differ in bit 1 of byte 21. The selects
  // load and hold with the last stage, so each drives its own slice and the
  // shifter select does not pass through other logic.
  logic [1:0]   first_select;
  logic         shift_select;
  logic [511:0] high_word;
  logic [15:0]  ethertype;

  for (genvar slice = 0; slice < 2; slice++) begin : g_first_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (ahead_valid[LOOKAHEAD]) begin
        first_select[slice] <= entering_sop & entering_decap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_valid[LOOKAHEAD]) begin
      shift_select <= entering_decap;
    end
  end

  assign ethertype = word_data[337] ? ETHERTYPE_IPV6 : ETHERTYPE_IPV4;

  always_comb begin
    high_word = word_data;
    if (first_select[0]) begin
      high_word[447:400] = word_data[511:464];
    end
    if (first_select[1]) begin
      high_word[399:352] = word_data[463:416];
      high_word[351:336] = ethertype;
    end
  end

  // ---------------------------------------------------------------------------
  // Shifter
  // ---------------------------------------------------------------------------
  logic shift_clk;

  chilaw_clock_gate u_gate (
    .clk         (clk),
    .enable      (word_valid | waiting | shift_valid | rst),
    .scan_enable (scan_enable),
    .gated_clk   (shift_clk)
  );

  chilaw_realign_shifter u_shifter (
    .clk          (shift_clk),
    .advance      (1'b1),
    .shift_amount ({2'b00, shift_select, 3'b000}),
    .data_high    (high_word),
    .data_low     ({next_head, 448'd0}),
    .result       (out_data)
  );

endmodule
