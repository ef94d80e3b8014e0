// =============================================================================
// chilaw_up_classify.sv  PPPoE and IP classification of the first word
// =============================================================================

module chilaw_up_classify
  import chilaw_mtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic [5:0]   word_empty,
  input  logic [511:0] word_data,
  input  logic         bist_active,
  // per word
  output logic         word_decap,
  // first word, cycle 1
  output logic         sop_candidate,
  output logic [3:0]   sop_header_words,
  // frame context, cycle 2
  output logic         context_decap,
  output logic [2:0]   context_tag,
  output logic         context_extension,
  output logic         context_candidate,
  output logic [3:0]   context_header_words,
  output logic         context_bist,
  // clamp lookup
  output logic         clamp_lookup_valid,
  output logic [11:0]  clamp_lookup_index
);

  logic [7:0]  header [32];
  logic [15:0] ethertype;
  logic [15:0] protocol;
  logic        reaches_14;
  logic        reaches_22;
  logic        reaches_29;
  logic        reaches_32;
  logic        session_header;
  logic        decap;
  logic        ipv4;
  logic        ipv6;
  logic [12:0] fragment_offset;
  logic        candidate;
  logic        extension;
  logic [2:0]  tag;
  logic        frame_decap;

  // ---------------------------------------------------------------------------
  // Header bytes
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      header[index] = word_data[511 - 8 * index -: 8];
    end
  end

  assign ethertype = {header[12], header[13]};
  assign protocol  = {header[20], header[21]};

  // Bytes past the end of a one-word frame are don't-care, so each field is
  // used only when the frame reaches it (reaches_N: N bytes or more).
  assign reaches_14 = ~word_eop | (word_empty <= 6'd50);
  assign reaches_22 = ~word_eop | (word_empty <= 6'd42);
  assign reaches_29 = ~word_eop | (word_empty <= 6'd35);
  assign reaches_32 = ~word_eop | (word_empty <= 6'd32);

  // ---------------------------------------------------------------------------
  // PPPoE and PPP check
  // ---------------------------------------------------------------------------
  assign session_header = (ethertype == ETHERTYPE_SESSION)
                        & (header[14] == PPPOE_VERSION_TYPE)
                        & (header[15] == 8'h00);
  assign ipv4  = protocol == PPP_IPV4;
  assign ipv6  = protocol == PPP_IPV6;
  assign decap = session_header & (ipv4 | ipv6) & reaches_22;

  always_comb begin
    if (decap) begin
      tag = CLS_TAG_NORMAL;
    end else if (reaches_14 & (ethertype == ETHERTYPE_SESSION)) begin
      tag = CLS_TAG_CONTROL;
    end else if (reaches_14 & (ethertype == ETHERTYPE_DISCOVERY)) begin
      tag = CLS_TAG_DISCOVERY;
    end else begin
      tag = CLS_TAG_NOT_PPPOE;
    end
  end

  // ---------------------------------------------------------------------------
  // TCP candidate
  // ---------------------------------------------------------------------------
  // IPv4 fields sit at input bytes 22 (IHL), 28-29 (offset) and 31 (protocol),
  // the IPv6 next header at byte 28.
  assign fragment_offset = {header[28][4:0], header[29]};

  always_comb begin
    candidate = 1'b0;
    extension = 1'b0;
    if (ipv4) begin
      candidate = reaches_32 & (header[31] == 8'd6) & (fragment_offset == 13'd0);
    end else begin
      candidate = reaches_29 & (header[28] == 8'd6);
      case (header[28])
        8'd0, 8'd43, 8'd44, 8'd50, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254: begin
          extension = reaches_29;
        end
        default: begin
          extension = 1'b0;
        end
      endcase
    end
  end

  // The TCP header starts 22 + 4 * header_words bytes into the input frame.
  // IPv6 takes the value 10 (40 bytes).
  assign sop_header_words = ipv6 ? 4'd10 : header[22][3:0];
  assign sop_candidate    = decap & candidate;

  // ---------------------------------------------------------------------------
  // Per-word decapsulation flag
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_decap <= 1'b0;
    end else if (word_valid & word_sop) begin
      frame_decap <= decap;
    end
  end

  assign word_decap = word_sop ? decap : frame_decap;

  // ---------------------------------------------------------------------------
  // Frame context
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    context_decap        <= decap;
    context_tag          <= tag;
    context_extension    <= decap & extension;
    context_candidate    <= decap & candidate;
    context_header_words <= sop_header_words;
    context_bist         <= bist_active;
  end

  // ---------------------------------------------------------------------------
  // Clamp lookup
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_lookup_valid <= 1'b0;
    end else begin
      clamp_lookup_valid <= word_valid & word_sop & decap & candidate & ~bist_active;
    end
  end

  always_ff @(posedge clk) begin
    clamp_lookup_index <= {header[16][3:0], header[17]};
  end

endmodule
