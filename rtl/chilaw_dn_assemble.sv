// =============================================================================
// chilaw_dn_assemble.sv  Downstream word assembly and header insertion
// =============================================================================

module chilaw_dn_assemble
  import chilaw_mtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  // window
  input  logic [511:0] window_data,
  input  logic [7:0]   take,

  // output word plan
  input  logic         plan_valid,
  input  logic         plan_sop,
  input  logic         plan_eop,
  input  logic [2:0]   plan_tag,
  input  logic [7:0]   plan_high_window,
  input  logic [7:0]   plan_low_held,
  input  logic [5:0]   plan_shift,
  input  logic [1:0]   plan_header,
  input  logic [6:0]   plan_end,
  input  logic [5:0]   plan_start,
  input  logic         plan_first_packet,
  input  logic [13:0]  plan_fragment_length,
  input  logic [12:0]  plan_offset,
  input  logic         plan_more,

  // packet fields
  input  logic [15:0]  packet_session_id,
  input  logic [15:0]  packet_pppoe_length,
  input  logic         packet_ipv6,
  input  logic [18:0]  packet_checksum_base,
  input  logic         packet_reserved,

  // elastic buffer write
  output logic         buffer_write_valid,
  output logic         buffer_write_sop,
  output logic         buffer_write_eop,
  output logic [5:0]   buffer_write_empty,
  output logic [2:0]   buffer_write_tag,
  output logic [511:0] buffer_write_data,

  output logic         assembly_busy
);

  localparam int SLICES       = 8;
  localparam int HEADER_BYTES = 42;

  localparam logic [1:0] HEADER_ENCAP    = 2'd1;
  localparam logic [1:0] HEADER_FRAGMENT = 2'd2;

  // ---------------------------------------------------------------------------
  // Held word and shifter operands
  // ---------------------------------------------------------------------------
  logic [511:0] held_data;
  logic [511:0] operand_high;
  logic [511:0] operand_low;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_operand
    always_ff @(posedge clk) begin
      if (take[slice]) begin
        held_data[511 - 64 * slice -: 64] <= window_data[511 - 64 * slice -: 64];
      end
    end

    assign operand_high[511 - 64 * slice -: 64] = plan_high_window[slice] ? window_data[511 - 64 * slice -: 64]
                                                                        : held_data[511 - 64 * slice -: 64];
    assign operand_low[511 - 64 * slice -: 64] = plan_low_held[slice] ? held_data[511 - 64 * slice -: 64]
                                                                       : window_data[511 - 64 * slice -: 64];
  end

  // ---------------------------------------------------------------------------
  // Realignment, two stages
  // ---------------------------------------------------------------------------
  logic [511:0] aligned;

  chilaw_realign_shifter u_shifter (
    .clk          (clk),
    .advance      (1'b1),
    .shift_amount (plan_shift),
    .data_high    (operand_high),
    .data_low     (operand_low),
    .result       (aligned)
  );

  // ---------------------------------------------------------------------------
  // Header source
  // ---------------------------------------------------------------------------
  // The first word of a packet reads the Ethernet addresses and the IPv4 fields
  // that fragments keep from its own input word, which is the low operand. Later
  // fragments read the copy kept here.

  // kept bytes: addresses 0-11, then IPv4 bytes 14-15, 18-19, 22-23 and 26-33
  logic [207:0] kept_low;
  logic [207:0] kept_now;
  logic [207:0] kept;

  assign kept_low = {operand_low[511 -: 96],
                     operand_low[511 - 8 * 14 -: 16],
                     operand_low[511 - 8 * 18 -: 16],
                     operand_low[511 - 8 * 22 -: 16],
                     operand_low[511 - 8 * 26 -: 64]};
  assign kept_now = plan_first_packet ? kept_low : kept;

  always_ff @(posedge clk) begin
    if (plan_valid & plan_first_packet) begin
      kept <= kept_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Header assembly
  // ---------------------------------------------------------------------------
  // The checksum field stays zero here and is filled at the overlay.
  logic [8 * HEADER_BYTES - 1:0] header_now;
  logic [15:0] total_length;
  logic [15:0] pppoe_length;
  logic [15:0] flags_offset;
  logic [15:0] ppp_protocol;

  assign total_length = {2'b00, plan_fragment_length} + 16'd20;
  assign pppoe_length = (plan_header == HEADER_FRAGMENT) ? {2'b00, plan_fragment_length} + 16'd22 : packet_pppoe_length;
  assign flags_offset = {packet_reserved, 1'b0, plan_more, plan_offset};
  assign ppp_protocol = packet_ipv6 ? PPP_IPV6 : PPP_IPV4;

  assign header_now = {kept_now[207:112],
                       ETHERTYPE_SESSION,
                       PPPOE_VERSION_TYPE,
                       8'h00,
                       packet_session_id,
                       pppoe_length,
                       ppp_protocol,
                       kept_now[111:96],
                       total_length,
                       kept_now[95:80],
                       flags_offset,
                       kept_now[79:64],
                       16'h0000,
                       kept_now[63:0]};

  logic [15:0] checksum;

  chilaw_ipv4_checksum u_checksum (
    .clk            (clk),
    .kept_sum       (packet_checksum_base),
    .payload_length (plan_fragment_length),
    .flags_offset   (flags_offset),
    .checksum       (checksum)
  );

  // ---------------------------------------------------------------------------
  // Sideband and header pipeline, in step with the shifter
  // ---------------------------------------------------------------------------
  logic [6:0] header_offset;

  always_comb begin
    case (plan_header)
      HEADER_ENCAP:    header_offset = 7'd22;
      HEADER_FRAGMENT: header_offset = 7'd42;
      default:         header_offset = 7'd0;
    endcase
  end

  logic [1:0] stage_valid;
  logic       stage_sop [2];
  logic       stage_eop [2];
  logic [2:0] stage_tag [2];
  logic [1:0] stage_header;
  logic [6:0] stage_data_end [2];
  logic [8 * HEADER_BYTES - 1:0] stage_header_bytes [2];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= {stage_valid[0], plan_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_sop[0]          <= plan_sop;
    stage_eop[0]          <= plan_eop;
    stage_tag[0]          <= plan_tag;
    stage_header          <= plan_header;
    stage_data_end[0]     <= header_offset + plan_end - {1'b0, plan_start};
    stage_header_bytes[0] <= header_now;
    stage_sop[1]          <= stage_sop[0];
    stage_eop[1]          <= stage_eop[0];
    stage_tag[1]          <= stage_tag[0];
    stage_data_end[1]     <= stage_data_end[0];
    stage_header_bytes[1] <= stage_header_bytes[0];
  end

  // ---------------------------------------------------------------------------
  // Byte selects
  // ---------------------------------------------------------------------------
  // Each output byte gets its own registered header and data select, so that no
  // decoded select fans out over the whole word in the overlay cycle.
  logic [6:0]                overlay_end;
  logic [HEADER_BYTES - 1:0] header_select;
  logic [63:0]               data_select;
  logic                      checksum_select;

  always_comb begin
    case (stage_header)
      HEADER_ENCAP:    overlay_end = 7'd22;
      HEADER_FRAGMENT: overlay_end = 7'd42;
      default:         overlay_end = 7'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < HEADER_BYTES; index++) begin
      header_select[index] <= 7'(index) < overlay_end;
    end
    for (int index = 0; index < 64; index++) begin
      data_select[index] <= 7'(index) < stage_data_end[0];
    end
    checksum_select <= stage_header == HEADER_FRAGMENT;
  end

  // ---------------------------------------------------------------------------
  // Header overlay and byte mask
  // ---------------------------------------------------------------------------
  logic [511:0] assembled;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      if (data_select[index]) begin
        assembled[511 - 8 * index -: 8] = aligned[511 - 8 * index -: 8];
      end else begin
        assembled[511 - 8 * index -: 8] = 8'h00;
      end
    end
    for (int index = 0; index < HEADER_BYTES; index++) begin
      if (header_select[index]) begin
        assembled[511 - 8 * index -: 8] = stage_header_bytes[1][8 * HEADER_BYTES - 1 - 8 * index -: 8];
      end
    end
    if (checksum_select) begin
      assembled[511 - 8 * 32 -: 8] = checksum[15:8];
      assembled[511 - 8 * 33 -: 8] = checksum[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer write registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      buffer_write_valid <= 1'b0;
    end else begin
      buffer_write_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    buffer_write_sop   <= stage_sop[1];
    buffer_write_eop   <= stage_eop[1];
    buffer_write_empty <= stage_eop[1] ? 6'(7'd64 - stage_data_end[1]) : 6'd0;
    buffer_write_tag   <= stage_tag[1];
    buffer_write_data  <= assembled;
  end

  assign assembly_busy = (stage_valid != 2'b00) | buffer_write_valid;

endmodule
