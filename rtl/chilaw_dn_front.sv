// =============================================================================
// chilaw_dn_front.sv  Downstream front: capture, parse, fragment, assemble
// =============================================================================

module chilaw_dn_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_block,

  // traffic manager
  input  logic         tm_valid,
  output logic         tm_ready,
  input  logic         tm_sop,
  input  logic         tm_eop,
  input  logic [5:0]   tm_empty,
  input  logic [511:0] tm_data,
  input  logic [11:0]  tm_session,
  input  logic         tm_config,

  // session lookup
  output logic         session_lookup_valid,
  output logic [11:0]  session_lookup_index,
  input  logic [31:0]  session_entry,

  // configuration stream
  output logic         config_valid,
  input  logic         config_ready,
  output logic         config_sop,
  output logic         config_eop,
  output logic [5:0]   config_empty,
  output logic [511:0] config_data,
  input  logic         config_done,

  // elastic buffer write
  output logic         buffer_write_valid,
  output logic         buffer_write_sop,
  output logic         buffer_write_eop,
  output logic [5:0]   buffer_write_empty,
  output logic [2:0]   buffer_write_tag,
  output logic [511:0] buffer_write_data,
  input  logic [7:0]   buffer_free,

  // memory BIST
  input  logic         bist_hold,
  input  logic         bist_flush,
  output logic         front_empty
);

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  logic [65:0]  advance;
  logic [7:0]   take;
  logic         window_pop;

  logic         head_pop;
  logic [511:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [5:0]   head_empty;
  logic         head_busy;
  logic [31:0]  classify_entry;
  logic         parse_ipv4;
  logic         parse_ipv6;
  logic         parse_malformed;
  logic         parse_no_fragment;
  logic [16:0]  parse_ip_length;
  logic [15:0]  parse_pppoe_length;
  logic [15:0]  parse_payload_base;
  logic [12:0]  parse_offset;
  logic         parse_more;
  logic         parse_reserved;
  logic [17:0]  parse_sum_high;
  logic [17:0]  parse_sum_low;
  logic         next_valid;
  logic         next_eop;
  logic [6:0]   next_end;
  logic         window_valid;
  logic         window_eop;
  logic [6:0]   window_end;
  logic [511:0] window_data;
  logic         stages_busy;

  logic         plan_valid;
  logic         plan_sop;
  logic         plan_eop;
  logic [2:0]   plan_tag;
  logic [7:0]   plan_high_window;
  logic [7:0]   plan_low_held;
  logic [5:0]   plan_shift;
  logic [1:0]   plan_header;
  logic [6:0]   plan_end;
  logic [5:0]   plan_start;
  logic         plan_first_packet;
  logic [13:0]  plan_fragment_length;
  logic [12:0]  plan_offset;
  logic         plan_more;
  logic [15:0]  packet_session_id;
  logic [15:0]  packet_pppoe_length;
  logic         packet_ipv6;
  logic [18:0]  packet_checksum_base;
  logic         packet_reserved;
  logic         planner_busy;
  logic         assembly_busy;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  chilaw_dn_capture u_capture (
    .clk                  (clk),
    .rst                  (rst),
    .port_block           (port_block),
    .tm_valid             (tm_valid),
    .tm_ready             (tm_ready),
    .tm_sop               (tm_sop),
    .tm_eop               (tm_eop),
    .tm_empty             (tm_empty),
    .tm_data              (tm_data),
    .tm_session           (tm_session),
    .tm_config            (tm_config),
    .advance              (advance[8:0]),
    .window_pop           (window_pop),
    .buffer_free          (buffer_free),
    .bist_hold            (bist_hold),
    .flush                (bist_flush),
    .head_pop             (head_pop),
    .head_data            (head_data),
    .head_sop             (head_sop),
    .head_eop             (head_eop),
    .head_empty           (head_empty),
    .head_busy            (head_busy),
    .session_lookup_valid (session_lookup_valid),
    .session_lookup_index (session_lookup_index),
    .config_valid         (config_valid),
    .config_ready         (config_ready),
    .config_sop           (config_sop),
    .config_eop           (config_eop),
    .config_empty         (config_empty),
    .config_data          (config_data),
    .config_done          (config_done)
  );

  chilaw_dn_parse u_parse (
    .clk                  (clk),
    .rst                  (rst),
    .flush                (bist_flush),
    .advance              (advance[65:9]),
    .head_pop             (head_pop),
    .head_data            (head_data),
    .head_sop             (head_sop),
    .head_eop             (head_eop),
    .head_empty           (head_empty),
    .session_lookup_valid (session_lookup_valid),
    .session_entry        (session_entry),
    .classify_entry       (classify_entry),
    .parse_ipv4           (parse_ipv4),
    .parse_ipv6           (parse_ipv6),
    .parse_malformed      (parse_malformed),
    .parse_no_fragment    (parse_no_fragment),
    .parse_ip_length      (parse_ip_length),
    .parse_pppoe_length   (parse_pppoe_length),
    .parse_payload_base   (parse_payload_base),
    .parse_offset         (parse_offset),
    .parse_more           (parse_more),
    .parse_reserved       (parse_reserved),
    .parse_sum_high       (parse_sum_high),
    .parse_sum_low        (parse_sum_low),
    .next_valid           (next_valid),
    .next_eop             (next_eop),
    .next_end             (next_end),
    .window_valid         (window_valid),
    .window_eop           (window_eop),
    .window_end           (window_end),
    .window_data          (window_data),
    .stages_busy          (stages_busy)
  );

  chilaw_dn_fragment u_fragment (
    .clk                  (clk),
    .rst                  (rst),
    .flush                (bist_flush),
    .classify_entry       (classify_entry),
    .parse_ipv4           (parse_ipv4),
    .parse_ipv6           (parse_ipv6),
    .parse_malformed      (parse_malformed),
    .parse_no_fragment    (parse_no_fragment),
    .parse_ip_length      (parse_ip_length),
    .parse_pppoe_length   (parse_pppoe_length),
    .parse_payload_base   (parse_payload_base),
    .parse_offset         (parse_offset),
    .parse_more           (parse_more),
    .parse_reserved       (parse_reserved),
    .parse_sum_high       (parse_sum_high),
    .parse_sum_low        (parse_sum_low),
    .next_valid           (next_valid),
    .next_eop             (next_eop),
    .next_end             (next_end),
    .window_valid         (window_valid),
    .window_eop           (window_eop),
    .window_end           (window_end),
    .advance              (advance),
    .take                 (take),
    .window_pop           (window_pop),
    .planner_busy         (planner_busy),
    .plan_valid           (plan_valid),
    .plan_sop             (plan_sop),
    .plan_eop             (plan_eop),
    .plan_tag             (plan_tag),
    .plan_high_window       (plan_high_window),
    .plan_low_held        (plan_low_held),
    .plan_shift           (plan_shift),
    .plan_header          (plan_header),
    .plan_end             (plan_end),
    .plan_start           (plan_start),
    .plan_first_packet    (plan_first_packet),
    .plan_fragment_length (plan_fragment_length),
    .plan_offset          (plan_offset),
    .plan_more            (plan_more),
    .packet_session_id    (packet_session_id),
    .packet_pppoe_length  (packet_pppoe_length),
    .packet_ipv6          (packet_ipv6),
    .packet_checksum_base (packet_checksum_base),
    .packet_reserved      (packet_reserved)
  );

  chilaw_dn_assemble u_assemble (
    .clk                  (clk),
    .rst                  (rst),
    .flush                (bist_flush),
    .window_data          (window_data),
    .take                 (take),
    .plan_valid           (plan_valid),
    .plan_sop             (plan_sop),
    .plan_eop             (plan_eop),
    .plan_tag             (plan_tag),
    .plan_high_window       (plan_high_window),
    .plan_low_held        (plan_low_held),
    .plan_shift           (plan_shift),
    .plan_header          (plan_header),
    .plan_end             (plan_end),
    .plan_start           (plan_start),
    .plan_first_packet    (plan_first_packet),
    .plan_fragment_length (plan_fragment_length),
    .plan_offset          (plan_offset),
    .plan_more            (plan_more),
    .packet_session_id    (packet_session_id),
    .packet_pppoe_length  (packet_pppoe_length),
    .packet_ipv6          (packet_ipv6),
    .packet_checksum_base (packet_checksum_base),
    .packet_reserved      (packet_reserved),
    .buffer_write_valid   (buffer_write_valid),
    .buffer_write_sop     (buffer_write_sop),
    .buffer_write_eop     (buffer_write_eop),
    .buffer_write_empty   (buffer_write_empty),
    .buffer_write_tag     (buffer_write_tag),
    .buffer_write_data    (buffer_write_data),
    .assembly_busy        (assembly_busy)
  );

  // ---------------------------------------------------------------------------
  // Front empty
  // ---------------------------------------------------------------------------
  // A word accepted in this cycle lands in the capture register in the next, so
  // a high tm_ready counts as a word inside. Words held behind a configuration
  // packet cannot move and do not count.
  always_ff @(posedge clk) begin
    if (rst) begin
      front_empty <= 1'b0;
    end else begin
      front_empty <= ~tm_ready & ~head_busy & ~stages_busy & ~planner_busy & ~assembly_busy;
    end
  end

endmodule
