// =============================================================================
// chilaw_up_clamp.sv  MSS compare, checksum update and frame decision
// =============================================================================

module chilaw_up_clamp
  import chilaw_mtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_enable,
  // walk result, cycle 14
  input  logic        result_scan,
  input  logic [2:0]  result_tag,
  input  logic        result_malformed,
  input  logic        result_window,
  input  logic        result_found,
  input  logic [5:0]  result_position,
  input  logic [15:0] result_value,
  input  logic [15:0] result_even_partial,
  input  logic [15:0] result_odd_partial,
  input  logic [15:0] result_entry,
  input  logic [3:0]  result_header_words,
  // first word of a frame in the first shifter stage, cycle 14
  input  logic        first_word,
  // patch positions for that word
  output logic        first_patch,
  output logic [7:0]  first_value_position,
  output logic [3:0]  first_header_words,
  // frame decision, held from cycle 15 until the next first word
  output logic        frame_patch,
  output logic [7:0]  frame_value_position,
  output logic [3:0]  frame_header_words,
  output logic [2:0]  frame_tag,
  output logic [15:0] frame_mss,
  output logic [15:0] frame_checksum
);

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------
  logic [2:0] tag;

  always_comb begin
    if (!result_scan) begin
      tag = result_tag;
    end else if (result_malformed) begin
      tag = CLS_TAG_EXCEPTION;
    end else if (result_found) begin
      tag = CLS_TAG_NORMAL;
    end else if (result_window) begin
      tag = CLS_TAG_EXCEPTION;
    end else begin
      tag = CLS_TAG_NORMAL;
    end
  end

  // ---------------------------------------------------------------------------
  // MSS compare
  // ---------------------------------------------------------------------------
  // Prefix compare from the most significant bit, four levels deep.
  function automatic logic greater_than(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] greater;
    logic [15:0] equal;

    greater = left & ~right;
    equal   = ~(left ^ right);
    for (int width = 1; width < 16; width = 2 * width) begin
      for (int low = 0; low < 16; low += 2 * width) begin
        greater[low] = greater[low + width] | (equal[low + width] & greater[low]);
        equal[low]   = equal[low + width] & equal[low];
      end
    end
    return greater[0];
  endfunction

  logic [15:0] mss;
  logic        clamp;

  assign mss   = {1'b0, result_entry[14:0]};
  assign clamp = result_scan & ~result_malformed & result_found & result_entry[15]
               & greater_than(result_value, mss);

  // ---------------------------------------------------------------------------
  // Checksum
  // ---------------------------------------------------------------------------
  // HC' = ~(~HC + ~m + m') (RFC 1624, eq. 3). The scan carries ~HC + m'
  // already summed, so only ~m is added here. An MSS value at an odd offset
  // from the TCP header start spans two checksum words, and because the one's
  // complement sum is independent of byte order that case is the update of
  // the byte-swapped checksum, swapped back. The odd partial sum is formed
  // from the swapped checksum, and the option position parity picks a result.
  logic [15:0] even_sum;
  logic [15:0] odd_sum;
  logic [15:0] checksum;

  chilaw_tcp_checksum u_even (
    .augend (result_even_partial),
    .addend (~result_value),
    .sum    (even_sum)
  );

  chilaw_tcp_checksum u_odd (
    .augend (result_odd_partial),
    .addend (~result_value),
    .sum    (odd_sum)
  );

  assign checksum = result_position[0] ? ~{odd_sum[7:0], odd_sum[15:8]} : ~even_sum;

  // ---------------------------------------------------------------------------
  // Patch positions
  // ---------------------------------------------------------------------------
  // The MSS value sits 36 + 4 * header_words + option position bytes into the
  // decapsulated frame.
  assign first_patch          = clamp;
  assign first_value_position = 8'd36 + {2'b00, result_header_words, 2'b00} + {2'b00, result_position};
  assign first_header_words   = result_header_words;

  // ---------------------------------------------------------------------------
  // Frame decision
  // ---------------------------------------------------------------------------
  // The load goes through a clock gate, so the checksum path ends at the flop
  // without a hold multiplexer.
  logic decision_clk;

  chilaw_clock_gate u_gate (
    .clk         (clk),
    .enable      (first_word | rst),
    .scan_enable (scan_enable),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    frame_patch          <= clamp;
    frame_value_position <= first_value_position;
    frame_header_words   <= result_header_words;
    frame_tag            <= tag;
    frame_mss            <= mss;
    frame_checksum       <= checksum;
  end

endmodule
