// =============================================================================
// chilaw_up_output.sv  MSS patch, response insertion and classifier registers
// =============================================================================

module chilaw_up_output
  import chilaw_mtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,
  input  logic         scan_enable,
  // word in the first shifter stage
  input  logic         shift_valid,
  input  logic         shift_first,
  input  logic [5:0]   shift_empty,
  input  logic [1:0]   shift_index,
  input  logic         first_patch,
  input  logic [7:0]   first_value_position,
  input  logic [3:0]   first_header_words,
  input  logic         frame_patch,
  input  logic [7:0]   frame_value_position,
  input  logic [3:0]   frame_header_words,
  // word in the second shifter stage
  input  logic         out_valid,
  input  logic         out_sop,
  input  logic         out_eop,
  input  logic [5:0]   out_empty,
  input  logic [511:0] out_data,
  input  logic [2:0]   frame_tag,
  input  logic [15:0]  frame_mss,
  input  logic [15:0]  frame_checksum,
  // configuration responses
  input  logic         response_valid,
  input  logic [63:0]  response_data,
  output logic         response_taken,
  // classifier
  output logic         cls_valid,
  input  logic         cls_ready,
  output logic         cls_sop,
  output logic         cls_eop,
  output logic [5:0]   cls_empty,
  output logic [511:0] cls_data,
  output logic [2:0]   cls_tag,
  output logic         drop_pulse
);

  // ---------------------------------------------------------------------------
  // Byte selects
  // ---------------------------------------------------------------------------
  // Computed one cycle ahead from the word in the first shifter stage, so the
  // output multiplexer sees only registered selects. A first word that is on
  // time takes its positions straight from the clamp decision, every other
  // word from the held frame decision. Both are decoded and the first word flag
  // picks one at the end, away from the decode.
  function automatic logic [255:0] patch_bytes(input logic       patch,
                                               input logic [7:0] value_position,
                                               input logic [3:0] header_words,
                                               input logic [1:0] word_index);
    logic [7:0]  value_low_position;
    logic [63:0] mss_high;
    logic [63:0] mss_low;
    logic [63:0] checksum_high;
    logic [63:0] checksum_low;

    value_low_position = value_position + 8'd1;
    checksum_high      = '0;
    checksum_low       = '0;
    for (int words = 0; words < 16; words++) begin
      // TCP checksum at 30 + 4 * header_words bytes into the decapsulated frame
      checksum_high[(30 + 4 * words) % 64] = checksum_high[(30 + 4 * words) % 64]
                                           | (header_words == 4'(words)) & (word_index == 2'((30 + 4 * words) / 64));
      checksum_low[(31 + 4 * words) % 64]  = checksum_low[(31 + 4 * words) % 64]
                                           | (header_words == 4'(words)) & (word_index == 2'((31 + 4 * words) / 64));
    end
    for (int index = 0; index < 64; index++) begin
      mss_high[index]      = patch & (value_position == {word_index, 6'(index)});
      mss_low[index]       = patch & (value_low_position == {word_index, 6'(index)});
      checksum_high[index] = patch & checksum_high[index];
      checksum_low[index]  = patch & checksum_low[index];
    end
    return {mss_high, mss_low, checksum_high, checksum_low};
  endfunction

  logic [255:0] first_selects;
  logic [255:0] frame_selects;
  logic [63:0]  occupied;

  assign first_selects = patch_bytes(first_patch, first_value_position, first_header_words, 2'd0);
  assign frame_selects = patch_bytes(frame_patch, frame_value_position, frame_header_words, shift_index);

  // bytes before the end of the word, byte 0 at bit 63
  assign occupied = {64{1'b1}} << shift_empty;

  logic [63:0] keep_q;
  logic [63:0] mss_high_q;
  logic [63:0] mss_low_q;
  logic [63:0] checksum_high_q;
  logic [63:0] checksum_low_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      keep_q[index] <= shift_valid & occupied[63 - index];
    end
    {mss_high_q, mss_low_q, checksum_high_q, checksum_low_q} <= {256{shift_valid}}
                                                               & (shift_first ? first_selects : frame_selects);
  end

  // ---------------------------------------------------------------------------
  // Response insertion
  // ---------------------------------------------------------------------------
  // A response takes an output slot with no upstream word while no upstream
  // frame is open at the output, decided one cycle ahead.
  logic insert;
  logic frame_open;
  logic frame_open_next;

  assign frame_open_next = out_valid ? ~out_eop : frame_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      insert     <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      insert     <= response_valid & ~insert & ~shift_valid & ~frame_open_next & ~port_block;
    end
  end

  assign response_taken = insert;

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // The sideband bits are reset and qualified by out_valid, because the
  // realigner's copies hold their power-up value until the first frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      cls_valid <= 1'b0;
      cls_sop   <= 1'b0;
      cls_eop   <= 1'b0;
    end else begin
      cls_valid <= ~port_block & (out_valid | insert);
      cls_sop   <= insert | (out_valid & out_sop);
      cls_eop   <= insert | (out_valid & out_eop);
    end
  end

  always_ff @(posedge clk) begin
    cls_empty <= insert ? 6'd56 : out_empty;
    cls_tag   <= insert ? CLS_TAG_RESPONSE : frame_tag;
  end

  logic         data_clk;
  logic [511:0] data_next;

  chilaw_clock_gate u_gate (
    .clk         (clk),
    .enable      (out_valid | insert | rst),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      data_next[511 - 8 * index -: 8] = ({8{keep_q[index] & ~(mss_high_q[index] | mss_low_q[index]
                                                               | checksum_high_q[index] | checksum_low_q[index])}}
                                         & out_data[511 - 8 * index -: 8])
                                      | ({8{mss_high_q[index]}} & frame_mss[15:8])
                                      | ({8{mss_low_q[index]}} & frame_mss[7:0])
                                      | ({8{checksum_high_q[index]}} & frame_checksum[15:8])
                                      | ({8{checksum_low_q[index]}} & frame_checksum[7:0]);
    end
    data_next[511:448] = data_next[511:448] | ({64{insert}} & response_data);
  end

  always_ff @(posedge data_clk) begin
    cls_data <= data_next;
  end

  // ---------------------------------------------------------------------------
  // Drop count
  // ---------------------------------------------------------------------------
  logic presented;
  logic ready_seen;

  always_ff @(posedge clk) begin
    ready_seen <= cls_ready;
    if (rst) begin
      presented <= 1'b0;
    end else begin
      presented <= cls_valid;
    end
  end

  assign drop_pulse = presented & ~ready_seen;

endmodule
