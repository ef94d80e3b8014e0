// =============================================================================
// chilaw_mtu_tb.sv  Self-checking testbench of the MTU engine
// =============================================================================

module chilaw_mtu_tb;

  import chilaw_mtu_model::*;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         clk;
  logic         rst_n;
  logic         tm_valid;
  logic         tm_ready;
  logic         tm_sop;
  logic         tm_eop;
  logic [5:0]   tm_empty;
  logic [511:0] tm_data;
  logic [11:0]  tm_session;
  logic         tm_config;
  logic         mtx_valid;
  logic         mtx_ready;
  logic         mtx_sop;
  logic         mtx_eop;
  logic [5:0]   mtx_empty;
  logic [511:0] mtx_data;
  logic [2:0]   mtx_tag;
  logic         mrx_valid;
  logic         mrx_ready;
  logic         mrx_sop;
  logic         mrx_eop;
  logic [5:0]   mrx_empty;
  logic [511:0] mrx_data;
  logic         cls_valid;
  logic         cls_ready;
  logic         cls_sop;
  logic         cls_eop;
  logic [5:0]   cls_empty;
  logic [511:0] cls_data;
  logic [2:0]   cls_tag;
  logic         test_mode;
  logic         test_scan_en;
  logic [15:0]  test_scan_in;
  logic [15:0]  test_scan_out;
  logic         test_bist_start;
  logic         test_bist_done;
  logic         test_bist_fail;

  chilaw_mtu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tm_valid        (tm_valid),
    .tm_ready        (tm_ready),
    .tm_sop          (tm_sop),
    .tm_eop          (tm_eop),
    .tm_empty        (tm_empty),
    .tm_data         (tm_data),
    .tm_session      (tm_session),
    .tm_config       (tm_config),
    .mtx_valid       (mtx_valid),
    .mtx_ready       (mtx_ready),
    .mtx_sop         (mtx_sop),
    .mtx_eop         (mtx_eop),
    .mtx_empty       (mtx_empty),
    .mtx_data        (mtx_data),
    .mtx_tag         (mtx_tag),
    .mrx_valid       (mrx_valid),
    .mrx_ready       (mrx_ready),
    .mrx_sop         (mrx_sop),
    .mrx_eop         (mrx_eop),
    .mrx_empty       (mrx_empty),
    .mrx_data        (mrx_data),
    .cls_valid       (cls_valid),
    .cls_ready       (cls_ready),
    .cls_sop         (cls_sop),
    .cls_eop         (cls_eop),
    .cls_empty       (cls_empty),
    .cls_data        (cls_data),
    .cls_tag         (cls_tag),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out),
    .test_bist_start (test_bist_start),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // ===========================================================================
  // Bench records
  // ===========================================================================
  class tm_item;
    byte_q  data;
    int     session;
    bit     config_packet;
    int     gap_before;
    int     word_gap_percent;
    bit     cut;
    longint word_edges[$];
    byte_q  fill;
  endclass

  class mrx_item;
    byte_q data;
    int    gaps[$];
    byte_q fill;
  endclass

  class up_record;
    byte_q        data;
    longint       edges[$];
    bit           complete;
    int           words_out;
    logic [511:0] seen_data[$];
    logic [2:0]   seen_tag[$];
    bit           seen_sop[$];
    bit           seen_eop[$];
    logic [5:0]   seen_empty[$];
    longint       first_out_edge;
    bit           decapsulated;
    bit           first_waited;
    int           waiting_words;
    bit           verify_due;
  endclass

  class up_slot;
    longint   due;
    up_record record;
    int       word;
    longint   leave_edge;
  endclass

  class down_expected;
    frame item;
    int   epoch;
  endclass

  class down_seen;
    logic [511:0] words[$];
    logic [2:0]   tag;
    logic [5:0]   empty;
    bit           aborted;
  endclass

  class clamp_change;
    int          index;   // -1 for every entry
    logic [16:0] value;   // bit 16 set: unknown
    longint      start;
    longint      finish;  // -1 while open
  endclass

  class response_expected;
    response     answer;
    clamp_change change;
    bit          bist_run;
    bit          bist_busy;
    bit          bist_race;
    longint      command_edge;
  endclass

  class response_seen;
    byte_q  data;
    longint seen_edge;
  endclass

  // early, settle and tail: cycles before the start, after the start and on
  // either side of the rise of test_bist_done in which tag 5 is optional
  class bist_window;
    longint start;
    longint done;
    int     early;
    int     settle;
    int     tail;
  endclass

  // ===========================================================================
  // Settings, random numbers and errors
  // ===========================================================================
  string       test_name;
  int          seed;
  int          max_errors;
  longint      cycle_limit;
  real         period_ns;
  int          error_count;
  string       first_error;
  longint      cycle;
  bit          trace;






  bit finished;

  function automatic void finish_fail();
    if (!finished) begin
      $display("BENCH FAIL %s", first_error);
    end
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string reason);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, reason);
    if (error_count == 1) begin
      first_error = reason;
    end
    if (error_count >= max_errors) begin
      finish_fail();
    end
  endfunction

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  byte_q no_options;

  // Static methods, so that the simulator keeps one copy of each builder
  class stimulus;
    static logic [63:0] random_state;

    static function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    static function int random_range(int low, int high);
      logic [31:0] value;
      value = random32();
      return low + int'(value % 32'(high - low + 1));
    endfunction

    static function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    static function logic [7:0] random_byte();
      logic [31:0] value;
      value = random32();
      return value[7:0];
    endfunction

    static function byte_q random_bytes(int count);
      byte_q result;
      for (int i = 0; i < count; i++) begin
        result.push_back(random_byte());
      end
      return result;
    endfunction

    // Unused lanes of a last word take the bytes of fill at their packet
    // position where fill has them, else random bytes
    static function logic [511:0] input_word(byte_q data, byte_q fill, int index);
      logic [511:0] word;
      int           position;
      for (int i = 0; i < 64; i++) begin
        /*verilator unroll_disable*/
        position = 64 * index + i;
        if (position < data.size()) begin
          word[511 - 8 * i -: 8] = data[position];
        end else if (position < fill.size()) begin
          word[511 - 8 * i -: 8] = fill[position];
        end else begin
          word[511 - 8 * i -: 8] = random_byte();
        end
      end
      return word;
    endfunction

    static function byte_q ethernet_header(logic [15:0] ethertype);
      byte_q result;
      result = random_bytes(12);
      result[0] = result[0] & 8'hfe;
      result.push_back(ethertype[15:8]);
      result.push_back(ethertype[7:0]);
      return result;
    endfunction

    static function byte_q ipv4_header(int ihl, int total_length, bit df, bit more, int offset,
                                          logic [7:0] protocol);
      byte_q       header;
      logic [12:0] offset_field;
      logic [15:0] checksum;
      offset_field = 13'(offset);
      header.push_back({4'd4, 4'(ihl)});
      header.push_back(random_byte());
      header.push_back(8'(total_length >> 8));
      header.push_back(8'(total_length));
      header.push_back(random_byte());
      header.push_back(random_byte());
      header.push_back({1'b0, df, more, offset_field[12:8]});
      header.push_back(offset_field[7:0]);
      header.push_back(8'(random_range(1, 255)));
      header.push_back(protocol);
      header.push_back(8'h00);
      header.push_back(8'h00);
      append(header, random_bytes(8));
      for (int i = 20; i < 4 * ihl; i++) begin
        header.push_back((i == 20) ? 8'h94 : 8'h01);
      end
      checksum = header_checksum(header, 0, 4 * ihl);
      put16(header, 10, checksum);
      return header;
    endfunction

    static function byte_q ipv4_packet(int ip_length, int ihl = 5, bit df = 1'b0, bit more = 1'b0, int offset = 0,
                                          logic [7:0] protocol = 8'd17, int extra = 0);
      byte_q result;
      result = ethernet_header(ETHERTYPE_IPV4);
      append(result, ipv4_header(ihl, ip_length, df, more, offset, protocol));
      append(result, random_bytes((ip_length > 4 * ihl ? ip_length - 4 * ihl : 0) + extra));
      return result;
    endfunction

    static function byte_q ipv6_header(int payload_length, logic [7:0] next_header);
      byte_q header;
      header.push_back(8'h60 | (random_byte() & 8'h0f));
      append(header, random_bytes(3));
      header.push_back(8'(payload_length >> 8));
      header.push_back(8'(payload_length));
      header.push_back(next_header);
      header.push_back(8'(random_range(1, 255)));
      append(header, random_bytes(32));
      return header;
    endfunction

    static function byte_q ipv6_packet(int payload_length, logic [7:0] next_header = 8'd17, int extra = 0);
      byte_q result;
      result = ethernet_header(ETHERTYPE_IPV6);
      append(result, ipv6_header(payload_length, next_header));
      append(result, random_bytes(payload_length + extra));
      return result;
    endfunction

    static function byte_q other_packet(logic [15:0] ethertype, int length);
      byte_q result;
      result = ethernet_header(ethertype);
      append(result, random_bytes(length - 14));
      return result;
    endfunction

    static function byte_q tcp_header(int data_offset, logic [7:0] flags, logic [15:0] checksum);
      byte_q header;
      header = random_bytes(12);
      header.push_back({4'(data_offset), 4'd0});
      header.push_back(flags);
      append(header, random_bytes(2));
      header.push_back(checksum[15:8]);
      header.push_back(checksum[7:0]);
      append(header, random_bytes(2));
      return header;
    endfunction

    // Decapsulated IPv4 TCP frame: header, options as given, then payload
    static function byte_q tcp_ipv4_frame(int ihl, int data_offset, byte_q options, int payload, logic [7:0] flags,
                                             logic [15:0] checksum, int offset = 0, bit more = 1'b0);
      byte_q segment;
      byte_q result;
      segment = tcp_header(data_offset, flags, checksum);
      append(segment, options);
      append(segment, random_bytes(payload));
      result = ethernet_header(ETHERTYPE_IPV4);
      append(result, ipv4_header(ihl, 4 * ihl + segment.size(), 1'b1, more, offset, 8'd6));
      append(result, segment);
      return result;
    endfunction

    static function byte_q tcp_ipv6_frame(int data_offset, byte_q options, int payload, logic [7:0] flags,
                                             logic [15:0] checksum, logic [7:0] next_header = 8'd6);
      byte_q segment;
      byte_q result;
      segment = tcp_header(data_offset, flags, checksum);
      append(segment, options);
      append(segment, random_bytes(payload));
      result = ethernet_header(ETHERTYPE_IPV6);
      append(result, ipv6_header(segment.size(), next_header));
      append(result, segment);
      return result;
    endfunction

    // PPPoE session frame around a decapsulated frame
    static function byte_q pppoe_frame(byte_q decapsulated, int session);
      byte_q       result;
      logic [15:0] session_id;
      logic [15:0] length;
      logic [15:0] ethertype;
      session_id = {4'(random_range(0, 15)), 12'(session)};
      length     = 16'(decapsulated.size() - 14 + 2);
      ethertype  = get16(decapsulated, 12);
      result     = slice(decapsulated, 0, 12);
      result.push_back(8'h88);
      result.push_back(8'h64);
      result.push_back(8'h11);
      result.push_back(8'h00);
      result.push_back(session_id[15:8]);
      result.push_back(session_id[7:0]);
      result.push_back(length[15:8]);
      result.push_back(length[7:0]);
      result.push_back(8'h00);
      result.push_back(ethertype == ETHERTYPE_IPV6 ? 8'h57 : 8'h21);
      append(result, slice(decapsulated, 14, decapsulated.size() - 14));
      return result;
    endfunction

    static function byte_q mss_options(int option_length, int position, logic [15:0] mss);
      byte_q result;
      for (int i = 0; i < position; i++) begin
        result.push_back(8'h01);
      end
      result.push_back(8'h02);
      result.push_back(8'h04);
      result.push_back(mss[15:8]);
      result.push_back(mss[7:0]);
      while (result.size() < option_length) begin
        result.push_back(8'h01);
      end
      return result;
    endfunction

    // 130-byte SYN, IHL 15, options of 23 NOPs, MSS 9000 and a NOP. After
    // decapsulation the checksum is at bytes 90 and 91 and the MSS value at 119
    // and 120, both in the second word. Checksum 0x2c8e becomes 0x3caf when
    // the MSS is clamped to 536.
    static function byte_q second_word_syn(logic [15:0] session_id);
      byte_q result;
      result     = pppoe_frame(tcp_ipv4_frame(15, 12, mss_options(28, 23, 16'd9000), 0, 8'h02, 16'h2c8e), 0);
      result[16] = session_id[15:8];
      result[17] = session_id[7:0];
      return result;
    endfunction

    // MSS, SACK permitted, timestamps, NOP, window scale: 20 bytes, no EOL
    static function byte_q common_syn_options(logic [15:0] mss);
      byte_q result;
      result = {8'h02, 8'h04, mss[15:8], mss[7:0], 8'h04, 8'h02, 8'h08, 8'h0a};
      append(result, random_bytes(8));
      append(result, {8'h01, 8'h03, 8'h03, 8'h07});
      return result;
    endfunction

    // Well-defined packets on the valid sessions 0 to sessions - 1
    static function byte_q random_downstream(int sessions, output int session);
      int choice;
      session = random_range(0, sessions - 1);
      choice  = random_range(0, 9);
      case (choice)
        0, 1, 2, 3: return ipv4_packet(random_range(20, 1486), 5, chance(30), 1'b0, 0, 8'd17, chance(10) ? 3 : 0);
        4:          return ipv4_packet(random_range(1501, 3000), 5, 1'b0);
        5:          return ipv4_packet(random_range(24, 600), random_range(6, 15));
        6, 7:       return ipv6_packet(random_range(0, 1460));
        8:          return other_packet(16'h0806, random_range(42, 90));
        default:    return other_packet(16'h8847, random_range(60, 1600));
      endcase
    endfunction

    static function byte_q random_upstream(int sessions);
      int          choice;
      int          session;
      logic [15:0] mss;
      session = random_range(0, sessions - 1);
      mss     = 16'(random_range(500, 9000));
      choice  = random_range(0, 9);
      case (choice)
        0, 1: return pppoe_frame(tcp_ipv4_frame(random_range(5, 8), 10, common_syn_options(mss), random_range(0, 40),
                                                8'h02, 16'(random32())), session);
        2:    return pppoe_frame(tcp_ipv6_frame(6, mss_options(4, 0, mss), random_range(0, 40), 8'h12,
                                                16'(random32())), session);
        3, 4: return pppoe_frame(tcp_ipv4_frame(5, 5, no_options, random_range(0, 1400), 8'h10, 16'(random32())), session);
        5:    return pppoe_frame(ipv4_packet(random_range(20, 1480)), session);
        6:    return pppoe_frame(ipv6_packet(random_range(0, 600)), session);
        7:    return other_packet(16'h8863, random_range(30, 90));
        8:    return other_packet(16'h0800, random_range(60, 300));
        default: begin
          byte_q frame_bytes;
          frame_bytes = pppoe_frame(ipv4_packet(random_range(20, 200)), session);
          frame_bytes[21] = 8'h21;
          frame_bytes[20] = 8'hc0;
          return frame_bytes;
        end
      endcase
    endfunction
  endclass

  // ===========================================================================
  // Bench state
  // ===========================================================================
  // reset tracking
  int          reset_low_edges;
  int          reset_last_low;
  int          reset_high_edges;
  bit          monitors_on;
  longint      reset_release_edge;
  bit          tm_ready_late;
  bit          reset_abandon_tm;
  bit          reset_abandon_mrx;

  // traffic manager driver
  tm_item      tm_queue[$];
  tm_item      tm_current;
  int          tm_word;
  int          tm_gap;
  bit          tm_cut_window;

  // MAC receive driver
  mrx_item     mrx_queue[$];
  mrx_item     mrx_current;
  int          mrx_word;
  int          mrx_gap;
  bit          mrx_hold;
  up_record    mrx_record;
  up_slot      up_slots[$];
  up_slot      up_waiting[$];
  bit          up_open;

  // downstream scoreboard
  down_expected down_queue[$];
  down_seen     down_seen_queue[$];
  down_seen     mtx_open;
  int           down_epoch;
  longint       down_frames_checked;
  logic         mtx_valid_previous;
  logic         mtx_ready_previous;
  logic [511:0] mtx_data_previous;
  logic [10:0]  mtx_side_previous;
  longint       mtx_words_taken;
  longint       mtx_take_limit;
  bit           mtx_hold_strict;
  int           cut_frame_words;

  // configuration and tables
  table_state        tables;
  clamp_change       clamp_changes[$];
  bist_window        bist_windows[$];
  response_expected  response_queue[$];
  response_seen      response_seen_queue[$];
  int                sequence_counter;
  longint            responses_checked;
  response_seen      responses_recorded[$];

  // memory BIST
  bit          bist_active;
  bit          bist_pin_previous;
  longint      bist_start_edge;
  bit          bist_pin_flush;
  bit          bist_close_pending;
  int          bist_cut_words;
  int          mbist_cycles_max;
  int          mbist_cycles_last;
  logic        bist_done_previous;
  logic [31:0] bist_status_word;
  int          bist_busy_pending;
  bit          bist_command_busy;
  bit          bist_race_armed;
  int          bist_race_outcomes[3];

  // counters
  logic [31:0] drop_count;
  logic [31:0] late_count;
  longint      up_frames_checked;
  longint      waited_words_checked;
  longint      bist_frames_checked;

  // figures
  int          latency_max;
  longint      tcp_frames;
  bit          measure;
  real         down_eop_times[$];
  real         up_eop_times[$];
  bit          count_tm_stall;
  longint      tm_stall_cycles;

  // output ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_MAC    = 2;
  localparam int READY_RANDOM = 3;
  int          mtx_mode;
  int          cls_mode;
  real         mac_credit;
  int          mtx_run;
  bit          mtx_run_level;
  int          cls_run;
  longint      mtx_ready_high_cycles;

  // output rate check
  bit          check_output_rate;
  longint      rate_due[$];
  int          rate_words[$];
  longint      rate_available;
  longint      rate_sent;
  longint      rate_checked_cycles;

  // ===========================================================================
  // Word helpers
  // ===========================================================================
  function automatic logic [511:0] word_of(byte_q data, int index);
    /*verilator no_inline_task*/
    logic [511:0] word;
    int           position;
    word = '0;
    for (int i = 0; i < 64; i++) begin
      /*verilator unroll_disable*/
      position = 64 * index + i;
      if (position < data.size()) begin
        word[511 - 8 * i -: 8] = data[position];
      end
    end
    return word;
  endfunction

  // Unused lanes of a last input word carry random bytes


  function automatic int word_count(int length);
    /*verilator no_inline_task*/
    return (length + 63) / 64;
  endfunction

  function automatic int empty_of(int length);
    /*verilator no_inline_task*/
    return 64 * word_count(length) - length;
  endfunction

  function automatic string hex_bytes(byte_q data, int first, int count);
    /*verilator no_inline_task*/
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++) begin
      text = {text, $sformatf("%02h", data[i])};
    end
    return text;
  endfunction

  function automatic byte_q bytes_of_words(logic [511:0] words[$], int length);
    /*verilator no_inline_task*/
    byte_q result;
    for (int i = 0; i < length; i++) begin
      logic [511:0] word;
      word = words[i / 64];
      result.push_back(word[511 - 8 * (i % 64) -: 8]);
    end
    return result;
  endfunction

  function automatic string first_difference(byte_q expected, byte_q seen);
    /*verilator no_inline_task*/
    int limit;
    limit = (expected.size() < seen.size()) ? expected.size() : seen.size();
    for (int i = 0; i < limit; i++) begin
      if (expected[i] !== seen[i]) begin
        return $sformatf("first difference at byte %0d: expected %s seen %s", i,
                         hex_bytes(expected, i, 8), hex_bytes(seen, i, 8));
      end
    end
    return $sformatf("lengths expected %0d seen %0d", expected.size(), seen.size());
  endfunction

  // ===========================================================================
  // Reset tracking
  // ===========================================================================
  // Edges are counted as in the reset section of the specification: L1 is the
  // first edge with rst_n sampled low, H1 the first sampled high again. The
  // logic is in reset from L4 to H3, and the port handshakes are low from L4
  // to H4.
  function automatic void reset_entry();
    if (tm_current != null) begin
      if (tm_current.word_edges.size() > 0) begin
        tm_current.cut = 1'b1;
      end
    end
    down_queue.delete();
    down_seen_queue.delete();
    mtx_open = null;
    response_queue.delete();
    response_seen_queue.delete();
    bist_busy_pending = 0;
    up_slots.delete();
    up_waiting.delete();
    mrx_record = null;
    up_open    = 1'b0;
    if (bist_active) begin
      clamp_change change;
      change        = new();
      change.index  = -1;
      change.value  = 17'h10000;
      change.start  = bist_start_edge;
      change.finish = -1;
      clamp_changes.push_back(change);
      tables.forget();
      bist_windows[$].done = cycle;
      bist_active          = 1'b0;
    end
    bist_pin_flush     = 1'b0;
    bist_close_pending = 1'b0;
    tm_cut_window     = 1'b0;
    drop_count        = 32'd0;
    late_count        = 32'd0;
    bist_status_word  = 32'd0;
    rate_due.delete();
    rate_words.delete();
    rate_available    = 0;
    rate_sent         = 0;
  endfunction

  function automatic void track_reset();
    bit must_be_low;
    must_be_low = 1'b0;
    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        reset_entry();
      end
      reset_low_edges++;
      reset_high_edges = 0;
      monitors_on      = 1'b0;
      must_be_low      = (reset_low_edges >= 4);
    end else begin
      if (reset_low_edges > 0) begin
        reset_last_low  = reset_low_edges;
        reset_low_edges = 0;
      end
      if (reset_high_edges < 1000) begin
        reset_high_edges++;
      end
      must_be_low = (reset_last_low >= 4) && (reset_high_edges <= 4);
      if (reset_last_low >= 4 && reset_high_edges == 5) begin
        monitors_on        = 1'b1;
        reset_release_edge = cycle;
        tm_ready_late      = (tm_ready !== 1'b1);
        if (tm_ready !== 1'b1 || mrx_ready !== 1'b1) begin
          fail($sformatf("tm_ready %b mrx_ready %b at the fifth edge after reset, expected both high",
                         tm_ready, mrx_ready));
        end
        if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
          fail("test_bist_done or test_bist_fail not 0 after reset");
        end
      end
    end
    if (must_be_low && (tm_ready !== 1'b0 || mrx_ready !== 1'b0 || mtx_valid !== 1'b0 || cls_valid !== 1'b0)) begin
      fail($sformatf("handshake signal high while the logic is in reset (low edges %0d, high edges %0d): tm_ready %b mrx_ready %b mtx_valid %b cls_valid %b",
                     reset_low_edges, reset_high_edges, tm_ready, mrx_ready, mtx_valid, cls_valid));
    end
    if (monitors_on && mrx_ready !== 1'b1) begin
      fail("mrx_ready low outside reset");
    end
    if (monitors_on && tm_ready_late && tm_ready === 1'b1) begin
      tm_ready_late = 1'b0;
      $display("tm_ready first high at edge %0d after the release of rst_n", reset_high_edges);
    end
  endfunction

  // ===========================================================================
  // Clamp entry history
  // ===========================================================================
  // A clamp write is uncertain from the first word of its configuration packet
  // until its response leaves, so a frame whose first word falls in between
  // may see either value.
  function automatic void clamp_candidates(int index, longint start, ref logic [16:0] values[$]);
    values.delete();
    values.push_back(17'h10000);
    foreach (clamp_changes[i]) begin
      clamp_change change;
      bit          present;
      change = clamp_changes[i];
      if (change.index != index && change.index != -1) begin
        continue;
      end
      if (change.start > start) begin
        continue;
      end
      if (change.finish >= 0 && start > change.finish) begin
        values.delete();
        values.push_back(change.value);
      end else begin
        present = 1'b0;
        foreach (values[j]) begin
          if (values[j] == change.value) begin
            present = 1'b1;
          end
        end
        if (!present) begin
          values.push_back(change.value);
        end
      end
    end
  endfunction

  // 0: no BIST, 1: around a run, either behaviour, 2: inside a run
  function automatic int bist_state(longint start);
    foreach (bist_windows[i]) begin
      bist_window window;
      window = bist_windows[i];
      if (start < window.start - window.early) begin
        continue;
      end
      if (window.done >= 0 && start > window.done + window.tail) begin
        continue;
      end
      if (start >= window.start + window.settle && (window.done < 0 || start < window.done - window.tail)) begin
        return 2;
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic void add_clamp_zero(longint start);
    clamp_change change;
    bist_window  window;
    change        = new();
    change.index  = -1;
    change.value  = 17'h00000;
    change.start  = start;
    change.finish = -1;
    clamp_changes.push_back(change);
    window        = new();
    window.start  = start;
    window.done   = -1;
    window.early  = 0;
    window.settle = 300;
    window.tail   = 30;
    bist_windows.push_back(window);
  endfunction

  // ===========================================================================
  // Downstream scoreboard
  // ===========================================================================
  function automatic void drop_old_epoch();
    down_expected kept[$];
    foreach (down_queue[i]) begin
      if (down_queue[i].epoch == down_epoch) begin
        kept.push_back(down_queue[i]);
      end
    end
    down_queue = kept;
  endfunction

  function automatic void compare_downstream();
    while (down_seen_queue.size() > 0 && down_queue.size() > 0) begin
      down_seen     seen;
      down_expected expected;
      byte_q        seen_bytes;
      int           length;
      seen     = down_seen_queue.pop_front();
      expected = down_queue.pop_front();
      length   = expected.item.data.size();
      down_frames_checked++;
      if (seen.aborted) begin
        if (expected.epoch == down_epoch) begin
          fail("mtx frame cut although it started after the BIST start");
        end
        for (int i = 0; i < seen.words.size(); i++) begin
          if (i >= word_count(length) - 1 || seen.words[i] !== word_of(expected.item.data, i)) begin
            fail($sformatf("cut mtx frame word %0d differs from the expected frame of %0d bytes", i, length));
            break;
          end
        end
        if (seen.tag !== expected.item.tag) begin
          fail($sformatf("cut mtx frame tag %0d, expected %0d", seen.tag, expected.item.tag));
        end
        drop_old_epoch();
        continue;
      end
      seen_bytes = bytes_of_words(seen.words, 64 * seen.words.size() - int'(seen.empty));
      if (seen.words.size() != word_count(length) || seen.empty !== 6'(empty_of(length))) begin
        fail($sformatf("mtx frame of %0d words empty %0d, expected %0d bytes (%0d words, empty %0d), tag %0d: %s",
                       seen.words.size(), seen.empty, length, word_count(length), empty_of(length),
                       expected.item.tag, first_difference(expected.item.data, seen_bytes)));
        continue;
      end
      for (int i = 0; i < seen.words.size(); i++) begin
        if (seen.words[i] !== word_of(expected.item.data, i)) begin
          fail($sformatf("mtx frame of %0d bytes, tag %0d: word %0d differs, %s", length, expected.item.tag, i,
                         first_difference(expected.item.data, seen_bytes)));
          break;
        end
      end
      if (seen.tag !== expected.item.tag) begin
        fail($sformatf("mtx frame of %0d bytes: tag %0d, expected %0d", length, seen.tag, expected.item.tag));
      end
    end
  endfunction

  function automatic void push_downstream(frame_q frames);
    int words;
    words = 0;
    foreach (frames[i]) begin
      down_expected expected;
      expected       = new();
      expected.item  = frames[i];
      expected.epoch = down_epoch;
      down_queue.push_back(expected);
      words += word_count(frames[i].data.size());
    end
    if (check_output_rate) begin
      rate_due.push_back(cycle + 48);
      rate_words.push_back(words);
    end
  endfunction

  function automatic void mtx_monitor();
    bit transfer;
    transfer = mtx_valid && mtx_ready;
    if (mtx_ready) begin
      mtx_ready_high_cycles++;
    end

    // Held word
    if (mtx_valid_previous && !mtx_ready_previous && (!bist_pin_flush || mtx_hold_strict)) begin
      if (!mtx_valid || mtx_data !== mtx_data_previous || {mtx_sop, mtx_eop, mtx_empty, mtx_tag} !== mtx_side_previous) begin
        fail("mtx word changed or withdrawn while mtx_ready was low");
      end
    end

    // Line rate while ready is high
    while (rate_due.size() > 0 && rate_due[0] <= cycle) begin
      void'(rate_due.pop_front());
      rate_available += longint'(rate_words.pop_front());
    end
    if (check_output_rate && mtx_ready && rate_available > rate_sent) begin
      rate_checked_cycles++;
    end
    if (check_output_rate && mtx_ready && !mtx_valid && rate_available > rate_sent) begin
      fail($sformatf("mtx_valid low while mtx_ready is high and %0d words are due", rate_available - rate_sent));
    end

    if (transfer) begin
      rate_sent++;
      mtx_words_taken++;
      if (mtx_tag == MTX_CUT) begin
        if (!bist_pin_flush) begin
          fail("mtx word with tag 7 outside a BIST start from the pin");
        end else if (mtx_open == null) begin
          fail("mtx closing word with tag 7 while no frame is open");
        end else if (mtx_sop || !mtx_eop || mtx_empty != 6'd0 || mtx_data != '0) begin
          fail($sformatf("mtx closing word: sop %b eop %b empty %0d data nonzero %b, expected 0 1 0 0",
                         mtx_sop, mtx_eop, mtx_empty, mtx_data != '0));
        end else begin
          mtx_open.aborted = 1'b1;
          cut_frame_words  = mtx_open.words.size();
          down_seen_queue.push_back(mtx_open);
          mtx_open = null;
          bist_cut_words++;
          compare_downstream();
          drop_old_epoch();
          if (bist_close_pending) begin
            bist_close_pending = 1'b0;
            bist_pin_flush     = 1'b0;
          end
        end
      end else begin
        if (mtx_sop) begin
          if (mtx_open != null) begin
            fail("mtx_sop inside an open frame");
          end
          mtx_open     = new();
          mtx_open.tag = mtx_tag;
        end else if (mtx_open == null) begin
          fail("mtx word without sop outside a frame");
        end
        if (mtx_open != null) begin
          if (mtx_tag !== mtx_open.tag) begin
            fail($sformatf("mtx_tag changes inside a frame from %0d to %0d", mtx_open.tag, mtx_tag));
          end
          if (!mtx_eop && mtx_empty != 6'd0) begin
            fail("mtx_empty nonzero on a word without eop");
          end
          mtx_open.words.push_back(mtx_data);
          if (mtx_eop) begin
            mtx_open.empty = mtx_empty;
            down_seen_queue.push_back(mtx_open);
            mtx_open = null;
            if (measure) begin
              down_eop_times.push_back($realtime);
            end
            compare_downstream();
          end
        end
      end
    end
    mtx_valid_previous = mtx_valid;
    mtx_ready_previous = mtx_ready;
    mtx_data_previous  = mtx_data;
    mtx_side_previous  = {mtx_sop, mtx_eop, mtx_empty, mtx_tag};
  endfunction

  // ===========================================================================
  // Configuration scoreboard
  // ===========================================================================
  function automatic void compare_responses();
    while (response_seen_queue.size() > 0 && response_queue.size() > 0) begin
      response_seen     seen;
      response_expected expected;
      int               checked;
      seen     = response_seen_queue.pop_front();
      expected = response_queue.pop_front();
      // A start that meets a pin-started run is ignored: busy, no second run
      if (expected.bist_race && seen.data[2] == 8'h02) begin
        expected.answer.data[2] = 8'h02;
        for (int i = 4; i < 8; i++) begin
          expected.answer.data[i] = 8'h00;
        end
        expected.answer.data_known = 1'b1;
        expected.bist_run          = 1'b0;
        bist_race_outcomes[1]++;
      end else if (expected.bist_race) begin
        bist_race_outcomes[0]++;
      end
      checked  = expected.answer.data_known ? 8 : 4;
      responses_checked++;
      for (int i = 0; i < checked; i++) begin
        if (seen.data[i] !== expected.answer.data[i]) begin
          fail($sformatf("response %s, expected %s", hex_bytes(seen.data, 0, 8), hex_bytes(expected.answer.data, 0, 8)));
          break;
        end
      end
      // The write is in the table by the time its response leaves
      if (expected.change != null) begin
        expected.change.finish = seen.seen_edge;
      end
      if (expected.bist_run && bist_active) begin
        fail("BIST start response before test_bist_done rose");
      end
      if (expected.bist_busy) begin
        longint delay;
        delay = seen.seen_edge - expected.command_edge;
        if (delay < 256 || delay > 640) begin
          fail($sformatf("busy response %0d cycles after the BIST start command, expected 256 to 640", delay));
        end
        bist_busy_pending--;
      end
    end
  endfunction

  function automatic void process_config(tm_item item);
    command_q commands;
    bit       bist_ran;
    commands = parse_config(item.data);
    bist_ran = 1'b0;
    foreach (commands[k]) begin
      command           item_command;
      response          answer;
      response_expected expected;
      logic [31:0]      status_words[3];
      bit               busy;
      longint           command_edge;
      item_command    = commands[k];
      command_edge    = item.word_edges[(8 * k) / 64];
      status_words[0] = drop_count;
      status_words[1] = late_count;
      status_words[2] = bist_ran ? 32'h0001_0000 : bist_status_word;
      busy            = (item_command.opcode == OP_BIST_START) && bist_command_busy;
      answer          = tables.execute(item_command, status_words, busy, 16'h0000);
      if (answer == null) begin
        continue;
      end
      expected              = new();
      expected.answer       = answer;
      expected.command_edge = command_edge;
      if (item_command.opcode == OP_CLAMP_WRITE) begin
        clamp_change change;
        change          = new();
        change.index    = int'(item_command.index[11:0]);
        change.value    = {1'b0, item_command.data[15:0]};
        change.start    = item.word_edges[0];
        change.finish   = -1;
        clamp_changes.push_back(change);
        expected.change = change;
      end
      if (item_command.opcode == OP_BIST_START) begin
        if (busy) begin
          expected.bist_busy = 1'b1;
          bist_busy_pending++;
        end else begin
          expected.bist_run  = 1'b1;
          expected.bist_race = bist_race_armed;
          bist_ran           = 1'b1;
          bist_active       = 1'b1;
          bist_start_edge   = command_edge;
          add_clamp_zero(command_edge);
        end
      end
      response_queue.push_back(expected);
    end
    compare_responses();
  endfunction

  function automatic void tm_packet_done(tm_item item);
    frame_q frames;
    if (item.config_packet) begin
      process_config(item);
      return;
    end
    if (!tables.session_known[item.session]) begin
      fail($sformatf("bench error: data packet on session %0d whose entry is unknown", item.session));
      return;
    end
    frames = downstream_packet(item.data, tables.session[item.session]);
    push_downstream(frames);
    compare_downstream();
  endfunction

  // ===========================================================================
  // Traffic manager driver
  // ===========================================================================
  // The simulator (5.046) drops a null comparison that is combined with two or more
  // other terms, so every handle test below is taken into a bit first.
  task automatic tm_side();
    bit transfer;
    bit busy;
    transfer = tm_valid && tm_ready;
    if (count_tm_stall && tm_valid && !tm_ready) begin
      tm_stall_cycles++;
    end
    if (tm_cut_window && !tm_ready) begin
      tm_cut_window = 1'b0;
    end
    if (reset_abandon_tm && !tm_ready) begin
      reset_abandon_tm = 1'b0;
      tm_current       = null;
      transfer         = 1'b0;
      tm_valid        <= 1'b0;
    end

    busy = (tm_current != null);
    if (transfer && busy) begin
      if (trace) begin
        $display("%0d tm word %0d of %0d bytes config %b", cycle, tm_word, tm_current.data.size(), tm_current.config_packet);
      end
      tm_current.word_edges.push_back(cycle);
      if (!monitors_on || tm_cut_window) begin
        tm_current.cut = 1'b1;
      end
      if (tm_word == word_count(tm_current.data.size()) - 1) begin
        if (!tm_current.cut) begin
          tm_packet_done(tm_current);
        end
        tm_current = null;
      end else begin
        tm_word++;
        tm_gap = stimulus::chance(tm_current.word_gap_percent) ? stimulus::random_range(1, 3) : 0;
      end
    end

    busy = (tm_current != null);
    if (tm_valid && !tm_ready && busy) begin
      return;
    end
    if (!busy && tm_queue.size() > 0) begin
      tm_current = tm_queue.pop_front();
      tm_word    = 0;
      tm_gap     = tm_current.gap_before;
    end
    busy = (tm_current != null);
    if (busy && tm_gap == 0) begin
      int  words;
      bit  last;
      words = word_count(tm_current.data.size());
      last  = (tm_word == words - 1);
      tm_valid   <= 1'b1;
      tm_sop     <= (tm_word == 0);
      tm_eop     <= last;
      tm_empty   <= last ? 6'(empty_of(tm_current.data.size())) : 6'd0;
      tm_data    <= stimulus::input_word(tm_current.data, tm_current.fill, tm_word);
      tm_session <= (tm_word == 0) ? 12'(tm_current.session) : 12'(stimulus::random32());
      tm_config  <= (tm_word == 0) ? tm_current.config_packet : stimulus::random32() % 2 == 1;
    end else begin
      if (tm_current != null) begin
        tm_gap--;
      end
      tm_valid <= 1'b0;
      tm_sop   <= stimulus::random32() % 2 == 1;
      tm_eop   <= stimulus::random32() % 2 == 1;
    end
  endtask

  // ===========================================================================
  // MAC receive driver and upstream scoreboard
  // ===========================================================================
  function automatic void mrx_accept();
    int count;
    up_slot slot;
    if (!monitors_on) begin
      mrx_record = null;
      return;
    end
    if (mrx_sop) begin
      mrx_record = new();
    end
    if (mrx_record == null) begin
      return;
    end
    count = mrx_eop ? 64 - int'(mrx_empty) : 64;
    for (int i = 0; i < count; i++) begin
      mrx_record.data.push_back(mrx_data[511 - 8 * i -: 8]);
    end
    if (trace) begin
      $display("%0d mrx word %0d sop %b eop %b empty %0d", cycle, mrx_record.edges.size(), mrx_sop, mrx_eop, mrx_empty);
    end
    slot            = new();
    slot.due        = cycle + longint'(UPSTREAM_LATENCY);
    slot.leave_edge = slot.due;
    slot.record     = mrx_record;
    slot.word       = mrx_record.edges.size();
    up_slots.push_back(slot);
    mrx_record.edges.push_back(cycle);
    if (slot.word == 0) begin
      upstream_result first;
      first                   = upstream_frame(mrx_record.data, 16'h0000, 1'b0, 1'b0);
      mrx_record.decapsulated = first.decapsulated;
    end

    // Output word waiting for this one
    foreach (up_waiting[i]) begin
      bit same;
      same = (up_waiting[i].record == mrx_record);
      if (same && up_waiting[i].leave_edge < 0) begin
        up_waiting[i].leave_edge = resume_edge(up_waiting[i].due, cycle);
      end
    end
    if (mrx_eop) begin
      upstream_result shape;
      shape                = upstream_frame(mrx_record.data, 16'h0000, 1'b0, 1'b0);
      mrx_record.complete  = 1'b1;
      mrx_record.words_out = word_count(shape.out.data.size());
      mrx_record = null;
    end
  endfunction

  task automatic mrx_side();
    bit busy;
    if (reset_abandon_mrx) begin
      reset_abandon_mrx = 1'b0;
      mrx_current       = null;
    end
    busy = (mrx_current != null);
    if (mrx_valid && busy) begin
      if (mrx_ready) begin
        mrx_accept();
      end
      mrx_word++;
      if (mrx_word >= word_count(mrx_current.data.size())) begin
        mrx_current = null;
      end else begin
        mrx_gap = mrx_current.gaps[mrx_word];
      end
    end
    busy = (mrx_current != null);
    if (!busy && mrx_queue.size() > 0 && !mrx_hold) begin
      mrx_current = mrx_queue.pop_front();
      mrx_word    = 0;
      mrx_gap     = mrx_current.gaps[0];
    end
    busy = (mrx_current != null);
    if (busy && mrx_gap == 0) begin
      int words;
      bit last;
      words = word_count(mrx_current.data.size());
      last  = (mrx_word == words - 1);
      mrx_valid <= 1'b1;
      mrx_sop   <= (mrx_word == 0);
      mrx_eop   <= last;
      mrx_empty <= last ? 6'(empty_of(mrx_current.data.size())) : 6'd0;
      mrx_data  <= stimulus::input_word(mrx_current.data, mrx_current.fill, mrx_word);
    end else begin
      if (mrx_current != null) begin
        mrx_gap--;
      end
      mrx_valid <= 1'b0;
      mrx_sop   <= stimulus::random32() % 2 == 1;
      mrx_eop   <= stimulus::random32() % 2 == 1;
    end
  endtask

  function automatic bit upstream_matches(up_record record, frame expected, output string why);
    /*verilator no_inline_task*/
    int length;
    int words;
    length = expected.data.size();
    words  = word_count(length);
    why    = "";
    if (words != record.seen_data.size()) begin
      why = $sformatf("%0d words seen, %0d expected", record.seen_data.size(), words);
      return 1'b0;
    end
    for (int i = 0; i < words; i++) begin
      if (record.seen_tag[i] !== expected.tag) begin
        why = $sformatf("word %0d tag %0d, expected %0d", i, record.seen_tag[i], expected.tag);
        return 1'b0;
      end
      if (record.seen_sop[i] !== (i == 0) || record.seen_eop[i] !== (i == words - 1)) begin
        why = $sformatf("word %0d sop %b eop %b", i, record.seen_sop[i], record.seen_eop[i]);
        return 1'b0;
      end
      if (record.seen_empty[i] !== ((i == words - 1) ? 6'(empty_of(length)) : 6'd0)) begin
        why = $sformatf("word %0d empty %0d, expected %0d", i, record.seen_empty[i],
                        (i == words - 1) ? empty_of(length) : 0);
        return 1'b0;
      end
      if (record.seen_data[i] !== word_of(expected.data, i)) begin
        why = $sformatf("word %0d data differs, %s", i,
                        first_difference(expected.data, bytes_of_words(record.seen_data, 64 * words)));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void verify_upstream(up_record record);
    upstream_result alternatives[$];
    upstream_result primary;
    upstream_result shape;
    logic [16:0]    values[$];
    int             state;
    int             idle;
    bit             late;
    int             index;
    string          why;
    string          first_why;
    bit             matched;

    up_frames_checked++;
    if (trace) begin
      $display("%0d verify upstream frame of %0d bytes", cycle, record.data.size());
    end
    idle = 0;
    for (int i = 1; i < 3 && i < record.edges.size(); i++) begin
      idle += int'(record.edges[i] - record.edges[i - 1]) - 1;
    end
    late  = (idle > 1);
    state = bist_state(record.edges[0]);
    index = int'({4'd0, get16(record.data, 16) & 16'h0fff});

    if (state == 2) begin
      bist_frames_checked++;
      alternatives.push_back(upstream_frame(record.data, 16'h0000, 1'b1, late));
    end else begin
      clamp_candidates(index, record.edges[0], values);
      primary = upstream_frame(record.data, values[0][15:0], 1'b0, late);
      if (primary.mss_found) begin
        foreach (values[i]) begin
          if (values[i][16]) begin
            fail($sformatf("bench error: SYN with MSS on clamp entry %0d whose value is unknown", index));
            return;
          end
          alternatives.push_back(upstream_frame(record.data, values[i][15:0], 1'b0, late));
        end
      end else begin
        alternatives.push_back(primary);
      end
      if (state == 1) begin
        alternatives.push_back(upstream_frame(record.data, 16'h0000, 1'b1, late));
      end
      if (state == 0 && primary.late) begin
        late_count++;
      end
    end

    matched = 1'b0;
    foreach (alternatives[i]) begin
      if (upstream_matches(record, alternatives[i].out, why)) begin
        matched = 1'b1;
        break;
      end
      if (i == 0) begin
        first_why = why;
      end
    end
    if (!matched) begin
      $display("mrx frame: %s", hex_bytes(record.data, 0, record.data.size()));
      $display("expected:  %s", hex_bytes(alternatives[0].out.data, 0, alternatives[0].out.data.size()));
      $display("clamp candidates %0d, first %h, BIST state %0d", values.size(), values.size() > 0 ? values[0] : 17'h0, state);
      fail($sformatf("cls frame from a %0d-byte mrx frame (expected tag %0d, %0d idle cycles in the first words): %s",
                     record.data.size(), alternatives[0].out.tag, idle, first_why));
    end

    // Latency from the word that completes the TCP header, where the first
    // output word had its bytes in time
    shape = upstream_frame(record.data, 16'h0000, 1'b0, 1'b0);
    if (shape.tcp && record.seen_data.size() > 0 && !record.first_waited) begin
      int word;
      word = (shape.tcp_header_end + 8) / 64;
      if (word < record.edges.size()) begin
        int latency;
        latency = int'(record.first_out_edge - record.edges[word]);
        tcp_frames++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end
  endfunction

  function automatic void response_word();
    response_seen seen;
    if (up_open) begin
      fail("configuration response inside an open upstream frame");
    end
    if (!cls_sop || !cls_eop || cls_empty != 6'd56 || cls_data[447:0] != '0) begin
      fail($sformatf("response word sop %b eop %b empty %0d, padding zero %b", cls_sop, cls_eop, cls_empty,
                     cls_data[447:0] == '0));
    end
    seen           = new();
    seen.seen_edge = cycle;
    for (int i = 0; i < 8; i++) begin
      seen.data.push_back(cls_data[511 - 8 * i -: 8]);
    end
    response_seen_queue.push_back(seen);
    responses_recorded.push_back(seen);
    if (responses_recorded.size() > 8) begin
      void'(responses_recorded.pop_front());
    end
    compare_responses();
  endfunction

  function automatic void take_upstream_word(up_record record, int word);
    if (word == 0) begin
      record.first_out_edge = cycle;
    end
    record.seen_data.push_back(cls_data);
    record.seen_tag.push_back(cls_tag);
    record.seen_sop.push_back(cls_sop);
    record.seen_eop.push_back(cls_eop);
    record.seen_empty.push_back(cls_empty);
    up_open = !cls_eop;
    if (cls_eop && measure) begin
      up_eop_times.push_back($realtime);
    end
  endfunction

  // An output word leaves at the latency when the next input word, whose
  // first bytes it carries, arrived at most UPSTREAM_IN_TIME cycles after its
  // own input word. Otherwise it waits for that word.
  function automatic bit may_wait(up_record record, int word);
    int  known_length;
    int  source;
    bit  last;
    last = record.complete && word == record.edges.size() - 1;
    if (!record.decapsulated || last) begin
      return 1'b0;
    end
    known_length = record.complete ? record.data.size() : 64 * (word + 2);
    source       = upstream_source_word(word, known_length, 1'b1);
    if (source <= word) begin
      return 1'b0;
    end
    if (record.edges.size() > source && record.edges[source] - record.edges[word] <= longint'(UPSTREAM_IN_TIME)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint resume_edge(longint due, longint next_edge);
    longint resume;
    resume = next_edge + longint'(UPSTREAM_RESUME);
    return (resume > due) ? resume : due;
  endfunction

  function automatic void report_waited(up_slot waiting, string what);
    longint own_edge;
    string  next;
    own_edge = waiting.record.edges[waiting.word];
    next     = "not yet";
    if (waiting.record.edges.size() > waiting.word + 1) begin
      next = $sformatf("%0d", waiting.record.edges[waiting.word + 1]);
    end
    fail($sformatf("cls word %0d of a frame %s at edge %0d, due at edge %0d (mrx word at %0d, next mrx word at %s)",
                   waiting.word, what, cycle, waiting.leave_edge, own_edge, next));
  endfunction

  function automatic void upstream_word_done(up_record record);
    record.waiting_words--;
    if (record.waiting_words == 0 && record.verify_due) begin
      verify_upstream(record);
    end
  endfunction

  function automatic void cls_monitor();
    up_slot slot;
    bit     taken;
    slot  = null;
    taken = 1'b0;
    if (cls_valid && !cls_ready) begin
      drop_count++;
    end
    if (up_slots.size() > 0 && up_slots[0].due == cycle) begin
      slot = up_slots.pop_front();
    end

    // Words that wait for a late input word leave first, in order, exactly
    // at their resume edge
    if (up_waiting.size() > 0) begin
      up_slot waiting;
      bit     word_out;
      bit     at_edge;
      waiting  = up_waiting[0];
      word_out = cls_valid && cls_tag != CLS_RESPONSE;
      at_edge  = waiting.leave_edge >= 0 && cycle >= waiting.leave_edge;
      if (word_out || at_edge) begin
        void'(up_waiting.pop_front());
        if (trace) begin
          $display("%0d cls word %0d waited: due %0d, mrx word at %0d, next at %0d, seen %b", cycle, waiting.word,
                   waiting.leave_edge, waiting.record.edges[waiting.word],
                   waiting.record.edges.size() > waiting.word + 1 ? waiting.record.edges[waiting.word + 1] : -1,
                   word_out);
        end
        if (word_out) begin
          take_upstream_word(waiting.record, waiting.word);
          taken = 1'b1;
          waited_words_checked++;
        end
        if (!word_out) begin
          report_waited(waiting, "missing");
        end else if (cycle != waiting.leave_edge) begin
          report_waited(waiting, "early");
        end
        upstream_word_done(waiting.record);
      end
    end

    if (slot != null) begin
      up_record record;
      bit       present;
      record  = slot.record;
      present = !record.complete || slot.word < record.words_out;
      if (present) begin
        if (may_wait(record, slot.word)) begin
          slot.leave_edge = -1;
          if (record.edges.size() > slot.word + 1) begin
            slot.leave_edge = resume_edge(slot.due, record.edges[slot.word + 1]);
          end
          if (!taken && cls_valid && cls_tag != CLS_RESPONSE) begin
            take_upstream_word(record, slot.word);
            report_waited(slot, "early");
          end else begin
            record.waiting_words++;
            record.first_waited = record.first_waited || slot.word == 0;
            up_waiting.push_back(slot);
            if (cls_valid && !taken) begin
              response_word();
            end
          end
        end else if (!taken && cls_valid && cls_tag != CLS_RESPONSE) begin
          take_upstream_word(record, slot.word);
        end else if (taken || !cls_valid) begin
          fail($sformatf("cls word %0d of a frame missing %0d cycles after its mrx word", slot.word,
                         UPSTREAM_LATENCY));
        end else begin
          fail("configuration response in the slot of an upstream word");
        end
      end else if (cls_valid && !taken) begin
        if (cls_tag != CLS_RESPONSE) begin
          fail("cls word in the slot of a dropped last word");
        end else begin
          response_word();
        end
      end
      if (record.complete && slot.word == record.edges.size() - 1) begin
        if (record.waiting_words == 0) begin
          verify_upstream(record);
        end else begin
          record.verify_due = 1'b1;
        end
      end
    end else if (cls_valid && !taken) begin
      if (cls_tag != CLS_RESPONSE) begin
        fail($sformatf("cls word (tag %0d sop %b) with no mrx word %0d cycles before", cls_tag, cls_sop,
                       UPSTREAM_LATENCY));
      end else begin
        response_word();
      end
    end
  endfunction

  // ===========================================================================
  // Memory BIST monitor
  // ===========================================================================
  function automatic void bist_pin_start();
    bist_active     = 1'b1;
    bist_start_edge = cycle;
    bist_pin_flush  = 1'b1;
    tm_cut_window   = 1'b1;
    if (tm_current != null) begin
      if (tm_current.word_edges.size() > 0 && !tm_current.cut) begin
        if (tm_current.config_packet) begin
          fail("bench error: pin start inside a configuration packet");
        end else begin
          push_downstream(downstream_packet(tm_current.data, tables.session[tm_current.session]));
        end
        tm_current.cut = 1'b1;
      end
    end
    down_epoch++;
    tables.clear();
    add_clamp_zero(cycle);
    bist_windows[$].early  = 8;
    bist_windows[$].settle = 8;
    bist_windows[$].tail   = 8;
  endfunction

  function automatic void bist_monitor();
    if (test_bist_start && !bist_pin_previous && !bist_active) begin
      bist_pin_start();
    end
    if (bist_active && cycle > bist_start_edge + 40 && tm_ready) begin
      fail("tm_ready high while memory BIST runs");
    end
    if (test_bist_done && test_bist_fail) begin
      fail("test_bist_fail set after a run on fault-free memories");
    end
    if (test_bist_done && !bist_done_previous) begin
      if (!bist_active) begin
        fail("test_bist_done rose without a BIST start");
      end else begin
        mbist_cycles_last = int'(cycle - bist_start_edge);
        $display("memory BIST done %0d cycles after its start", mbist_cycles_last);
        if (mbist_cycles_last > mbist_cycles_max) begin
          mbist_cycles_max = mbist_cycles_last;
        end
        if (mbist_cycles_last > 6000) begin
          fail($sformatf("memory BIST took %0d cycles, more than 6000", mbist_cycles_last));
        end
        bist_active           = 1'b0;
        bist_windows[$].done  = cycle;
        bist_status_word      = 32'h0001_0000;
        foreach (clamp_changes[i]) begin
          if (clamp_changes[i].index == -1 && clamp_changes[i].finish < 0) begin
            clamp_changes[i].finish = cycle + 30;
          end
        end
        // A cut frame whose words the MAC has not yet taken is closed when it
        // takes them, which may be after the run
        if (bist_pin_flush) begin
          if (mtx_open != null && mtx_valid) begin
            bist_close_pending = 1'b1;
          end else begin
            bist_pin_flush = 1'b0;
            drop_old_epoch();
            if (mtx_open != null) begin
              fail("mtx frame left open after a BIST start from the pin");
              mtx_open = null;
            end
          end
        end
      end
    end
    if (!test_bist_done && bist_done_previous && !bist_active && bist_busy_pending == 0) begin
      fail("test_bist_done fell without a BIST start");
    end
  endfunction

  // ===========================================================================
  // Output ready patterns
  // ===========================================================================
  task automatic drive_ready();
    bit next_mtx;
    bit next_cls;
    case (mtx_mode)
      READY_HIGH: next_mtx = 1'b1;
      READY_LOW:  next_mtx = 1'b0;
      READY_MAC: begin
        // 400 Gb/s of line rate with 24 bytes of FCS, preamble and gap per frame
        if (mtx_valid && mtx_ready) begin
          mac_credit -= real'(64 - int'(mtx_empty)) + (mtx_eop ? 24.0 : 0.0);
        end
        mac_credit += 50.0 * period_ns;
        if (mac_credit > 128.0) begin
          mac_credit = 128.0;
        end
        next_mtx = (mac_credit > 0.0);
      end
      default: begin
        if (mtx_run == 0) begin
          mtx_run_level = !mtx_run_level;
          if (mtx_run_level) begin
            mtx_run = stimulus::random_range(1, 24);
          end else begin
            mtx_run = stimulus::chance(10) ? stimulus::random_range(40, 200) : stimulus::random_range(1, 6);
          end
        end
        mtx_run--;
        next_mtx = mtx_run_level;
      end
    endcase
    if (cls_mode == READY_RANDOM) begin
      if (cls_run > 0) begin
        cls_run--;
        next_cls = 1'b0;
      end else if (stimulus::chance(4)) begin
        cls_run  = stimulus::random_range(0, 4);
        next_cls = 1'b0;
      end else begin
        next_cls = 1'b1;
      end
    end else begin
      next_cls = 1'b1;
    end
    if (mtx_take_limit >= 0 && mtx_words_taken >= mtx_take_limit) begin
      next_mtx = 1'b0;
    end
    mtx_ready <= next_mtx;
    cls_ready <= next_cls;
  endtask

  // ===========================================================================
  // Cycle engine
  // ===========================================================================
  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      first_error = (error_count == 0) ? "watchdog: cycle limit reached" : first_error;
      $display("ERROR cycle %0d: watchdog", cycle);
      finish_fail();
    end
    track_reset();
    tm_side();
    mrx_side();
    if (monitors_on) begin
      mtx_monitor();
      cls_monitor();
      bist_monitor();
    end else begin
      mtx_valid_previous = 1'b0;
    end
    bist_done_previous = test_bist_done;
    bist_pin_previous  = monitors_on ? test_bist_start : 1'b1;
    drive_ready();
  end

  // ===========================================================================
  // Scenario helpers
  // ===========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void send_tm(byte_q data, int session, bit config_packet = 1'b0, int gap = 0,
                                  int word_gap_percent = 0);
    tm_item item;
    item                  = new();
    item.data             = data;
    item.session          = session;
    item.config_packet    = config_packet;
    item.gap_before       = gap;
    item.word_gap_percent = word_gap_percent;
    tm_queue.push_back(item);
  endfunction

  function automatic void send_mrx_gaps(byte_q data, int gaps[$]);
    mrx_item item;
    item      = new();
    item.data = data;
    item.gaps = gaps;
    while (item.gaps.size() < word_count(data.size())) begin
      item.gaps.push_back(0);
    end
    mrx_queue.push_back(item);
  endfunction

  // Idle cycles inside a frame: at most one in the first three words, up to two after
  function automatic void send_mrx(byte_q data, int gap = 0, int word_gap_percent = 0);
    int gaps[$];
    int words;
    bit used;
    words = word_count(data.size());
    gaps.push_back(gap);
    used = 1'b0;
    for (int i = 1; i < words; i++) begin
      int idle;
      idle = stimulus::chance(word_gap_percent) ? ((i < 3) ? 1 : stimulus::random_range(1, 2)) : 0;
      if (i < 3) begin
        if (used) begin
          idle = 0;
        end
        used = used || (idle > 0);
      end
      gaps.push_back(idle);
    end
    send_mrx_gaps(data, gaps);
  endfunction

  function automatic void add_command(ref byte_q packet, input logic [7:0] opcode, input logic [15:0] index,
                                      input logic [31:0] data);
    append(packet, command_bytes(opcode, 8'(sequence_counter), index, data));
    sequence_counter++;
  endfunction

  function automatic bit quiet();
    bit tm_busy;
    bit mrx_busy;
    bit frame_open;
    tm_busy    = (tm_current != null);
    mrx_busy   = (mrx_current != null);
    frame_open = (mtx_open != null);
    return !tm_busy && tm_queue.size() == 0 && !mrx_busy && mrx_queue.size() == 0 &&
           down_queue.size() == 0 && down_seen_queue.size() == 0 && !frame_open &&
           response_queue.size() == 0 && response_seen_queue.size() == 0 && up_slots.size() == 0 && up_waiting.size() == 0 && !bist_active &&
           !bist_close_pending;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    if (trace) begin
      $display("%0d wait for quiet", cycle);
    end
    while (!quiet()) begin
      @(negedge clk);
      if (trace) begin
        $display("%0d pending: tm %0d %0b mrx %0d %0b down %0d %0d responses %0d %0d slots %0d", cycle, tm_queue.size(),
                 tm_current != null, mrx_queue.size(), mrx_current != null, down_queue.size(),
                 down_seen_queue.size(), response_queue.size(), response_seen_queue.size(), up_slots.size());
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not settle: tm queue %0d busy %0b, mrx queue %0d, expected mtx frames %0d, seen mtx frames %0d, open %0b, expected responses %0d, seen responses %0d, upstream slots %0d, BIST %0b, cut frame open %0b",
                       tm_queue.size(), tm_current != null, mrx_queue.size(), down_queue.size(),
                       down_seen_queue.size(), mtx_open != null, response_queue.size(),
                       response_seen_queue.size(), up_slots.size() + up_waiting.size(), bist_active,
                       bist_close_pending));
        return;
      end
    end
    cycles(8);
  endtask

  function automatic logic [31:0] standard_session(int index);
    int mru;
    mru = 1500;
    return session_entry(16'h2000 | 16'(index), mru, 1'b1, 1'b1);
  endfunction

  function automatic logic [15:0] standard_clamp(int index);
    return clamp_entry(1'b1, 1200 + 16 * index);
  endfunction

  // One configuration packet writing sessions and clamp entries first to first + count - 1
  function automatic void configure_range(int first, int count);
    byte_q packet;
    for (int i = first; i < first + count; i++) begin
      add_command(packet, OP_SESSION_WRITE, 16'(i), standard_session(i));
      add_command(packet, OP_CLAMP_WRITE, 16'(i), {16'd0, standard_clamp(i)});
    end
    add_command(packet, OP_SESSION_READ, 16'(first), 32'd0);
    add_command(packet, OP_CLAMP_READ, 16'(first + count - 1), 32'd0);
    send_tm(packet, 0, 1'b1);
  endfunction

  function automatic void write_session(int index, logic [31:0] entry);
    byte_q packet;
    add_command(packet, OP_SESSION_WRITE, 16'(index), entry);
    send_tm(packet, 0, 1'b1);
  endfunction

  function automatic void write_clamp(int index, logic [15:0] entry);
    byte_q packet;
    add_command(packet, OP_CLAMP_WRITE, 16'(index), {16'd0, entry});
    send_tm(packet, 0, 1'b1);
  endfunction

  function automatic void read_status();
    byte_q packet;
    add_command(packet, OP_STATUS_READ, 16'd0, 32'd0);
    add_command(packet, OP_STATUS_READ, 16'd1, 32'd0);
    add_command(packet, OP_STATUS_READ, 16'd2, 32'd0);
    send_tm(packet, 0, 1'b1);
  endfunction

  // SYN whose MSS option lies inside the scan window, IPv4 or IPv6
  function automatic byte_q window_syn(int session, logic [15:0] mss);
    byte_q options;
    int    position;
    int    option_length;
    position      = stimulus::random_range(0, 20);
    option_length = 4 * stimulus::random_range((position + 7) / 4, 10);
    options       = stimulus::mss_options(option_length, position, mss);
    if (stimulus::chance(25)) begin
      return stimulus::pppoe_frame(stimulus::tcp_ipv6_frame(5 + option_length / 4, options, stimulus::random_range(0, 20),
                                                            8'h02, 16'(stimulus::random32())), session);
    end
    return stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(stimulus::random_range(5, 15), 5 + option_length / 4, options,
                                                          stimulus::random_range(0, 20), 8'h02,
                                                          16'(stimulus::random32())), session);
  endfunction

  // ===========================================================================
  // Model self-test
  // ===========================================================================
  function automatic void model_self_test();
    byte_q          header;
    frame_q         frames;
    byte_q          packet;
    upstream_result result;
    header = {8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00,
              8'hc0, 8'ha8, 8'h00, 8'h01, 8'hc0, 8'ha8, 8'h00, 8'hc7};
    if (header_checksum(header, 0, 20) != 16'hb861) begin
      fail("model: IPv4 header checksum of the reference header is not b861");
    end
    if (checksum_update(16'hdd2f, 16'h5555, 16'h3285) != 16'h0000) begin
      fail("model: RFC 1624 example does not give 0000");
    end
    packet = stimulus::ipv4_packet(1500);
    frames = downstream_packet(packet, session_entry(16'h1234, 1492, 1'b1, 1'b1));
    if (frames.size() != 2 || frames[1].data.size() != 50 || frames[0].data.size() != 22 + 20 + 1472) begin
      fail("model: 1500 bytes at MRU 1492 does not give 1514 and 50-byte fragments");
    end

    // Top MRU: F = 16,360, so 16,381 bytes leave as 16,380 and 21
    packet = stimulus::ipv4_packet(16381);
    frames = downstream_packet(packet, session_entry(16'h1234, 16380, 1'b1, 1'b1));
    if (frames.size() != 2 || frames[0].data.size() != 16402 || frames[1].data.size() != 43 ||
        get16(frames[0].data, 24) != 16'd16380 || get16(frames[0].data, 28) != 16'h2000 ||
        get16(frames[1].data, 18) != 16'd23 || get16(frames[1].data, 24) != 16'd21 ||
        get16(frames[1].data, 28) != 16'h07fd) begin
      fail("model: 16,381 bytes at MRU 16,380 does not give total lengths 16,380 and 21, offset 2,045");
    end
    packet = stimulus::ipv4_packet(65535);
    frames = downstream_packet(packet, session_entry(16'h1234, 16383, 1'b1, 1'b1));
    begin
      int payload;
      payload = 0;
      foreach (frames[i]) begin
        payload += int'(get16(frames[i].data, 24)) - 20;
      end
      if (frames.size() != 5 || payload != 65515 || get16(frames[4].data, 28) != 16'd8180) begin
        fail("model: 65,535 bytes at MRU 16,383 does not give five fragments of 65,515 payload bytes");
      end
    end

    // No Ethertype below 14 bytes
    frames = downstream_packet(slice(stimulus::ipv4_packet(40), 0, 13), session_entry(16'h1234, 1500, 1'b1, 1'b1));
    if (frames.size() != 1 || frames[0].tag != MTX_NOT_IP || frames[0].data.size() != 13) begin
      fail("model: a 13-byte packet does not leave unchanged with tag 3");
    end
    result = upstream_frame(slice(stimulus::pppoe_frame(stimulus::ipv4_packet(40), 1), 0, 13), 16'h0000, 1'b0, 1'b0);
    if (result.out.tag != CLS_NOT_PPPOE) begin
      fail("model: a 13-byte upstream frame does not get tag 4");
    end

    // Clamp in the second output word
    packet = stimulus::second_word_syn(16'h0010);
    result = upstream_frame(packet, 16'h8218, 1'b0, 1'b0);
    if (packet.size() != 130 || result.out.tag != CLS_NORMAL || get16(result.out.data, 119) != 16'h0218 ||
        get16(result.out.data, 90) != 16'h3caf) begin
      fail("model: the 130-byte SYN is not clamped to 536 with checksum 3caf");
    end
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================
  task automatic test_downstream();
    int    session;
    byte_q packet;

    configure_range(0, 16);
    write_session(16, session_entry(16'h7777, 1500, 1'b0, 1'b1));
    write_session(17, session_entry(16'h4011, 576, 1'b1, 1'b0));
    write_session(18, session_entry(16'h4012, 576, 1'b1, 1'b1));
    wait_quiet();

    // Encapsulation of every length and empty value
    for (int length = 34; length <= 34 + 130; length++) begin
      send_tm(stimulus::ipv4_packet(length - 14), stimulus::random_range(0, 15), 1'b0, stimulus::chance(30) ? stimulus::random_range(1, 3) : 0, 20);
    end
    for (int length = 54; length <= 54 + 70; length++) begin
      send_tm(stimulus::ipv6_packet(length - 54), stimulus::random_range(0, 15), 1'b0, 0, 20);
    end
    for (int i = 0; i < 40; i++) begin
      packet = stimulus::random_downstream(16, session);
      send_tm(packet, session, 1'b0, stimulus::chance(20) ? 1 : 0, 10);
    end
    wait_quiet();

    // Bytes after the IP length, options and DF within the MRU
    send_tm(stimulus::ipv4_packet(100, 5, 1'b0, 1'b0, 0, 8'd17, 7), 1);
    send_tm(stimulus::ipv6_packet(60, 8'd17, 13), 2);
    send_tm(stimulus::ipv4_packet(1500, 15), 3);
    send_tm(stimulus::ipv4_packet(1500, 5, 1'b1), 4);
    send_tm(stimulus::ipv6_packet(1460), 5);

    // Tag 1: DF, IP options and fragmentation disabled
    send_tm(stimulus::ipv4_packet(577, 5, 1'b1), 18);
    send_tm(stimulus::ipv4_packet(1000, 6), 18);
    send_tm(stimulus::ipv4_packet(577), 17);
    send_tm(stimulus::ipv4_packet(1500), 17);

    // Tag 2: IPv6 larger than the MRU
    send_tm(stimulus::ipv6_packet(537), 18);
    send_tm(stimulus::ipv6_packet(1461), 6);

    // Tag 3: not IPv4 or IPv6, short and long
    send_tm(stimulus::other_packet(16'h0806, 42), 7);
    send_tm(stimulus::other_packet(16'h8847, 1600), 7);
    send_tm(stimulus::other_packet(16'h8100, 64), 8);
    send_tm(stimulus::other_packet(16'h8864, 100), 8);
    send_tm(stimulus::other_packet(16'h88cc, 60), 9);
    send_tm(stimulus::other_packet(16'h86de, 2000), 9);

    // Tag 4: session entry not valid
    send_tm(stimulus::ipv4_packet(100), 16);
    send_tm(stimulus::other_packet(16'h0806, 42), 16);
    send_tm(stimulus::ipv4_packet(3000), 16);

    // Tag 5: malformed IP headers
    packet = stimulus::ipv4_packet(100);
    packet[14] = 8'h55;
    send_tm(packet, 10);
    packet = stimulus::ipv4_packet(100);
    packet[14] = 8'h44;
    send_tm(packet, 10);
    send_tm(slice(stimulus::ipv4_packet(19), 0, 33), 11);
    packet = stimulus::ipv6_packet(100);
    packet[14] = 8'h40 | (packet[14] & 8'h0f);
    send_tm(packet, 11);
    send_tm(slice(stimulus::ipv6_packet(0), 0, 53), 12);
    packet = stimulus::ipv4_packet(3000);
    packet[14] = 8'h65;
    send_tm(packet, 12);
    wait_quiet();

    // Random traffic with back-pressure
    mtx_mode = READY_RANDOM;
    for (int i = 0; i < 60; i++) begin
      packet = stimulus::random_downstream(16, session);
      send_tm(packet, session, 1'b0, stimulus::chance(20) ? 1 : 0, 10);
    end
    wait_quiet();
    mtx_mode = READY_HIGH;
  endtask

  task automatic test_fragment();
    int    mrus[$];
    byte_q packet;

    mrus = {68, 69, 75, 76, 84, 100, 576, 1006, 1280, 1492, 1500, 4000, 9000};
    foreach (mrus[i]) begin
      write_session(i, session_entry(16'h5000 | 16'(i), mrus[i], 1'b1, 1'b1));
    end
    write_session(20, session_entry(16'h5020, 1492, 1'b1, 1'b0));
    wait_quiet();

    // Around each MRU
    foreach (mrus[i]) begin
      int mru;
      int size;
      mru  = mrus[i];
      size = ((mru - 20) / 8) * 8;
      if (mru <= 9000) begin
        send_tm(stimulus::ipv4_packet(mru), i, 1'b0, 0, 10);
        send_tm(stimulus::ipv4_packet(mru + 1), i, 1'b0, 0, 10);
        send_tm(stimulus::ipv4_packet(mru + 8), i, 1'b0, 0, 10);
      end
      if (2 * size + 20 <= 9000 && 2 * size + 20 > mru) begin
        send_tm(stimulus::ipv4_packet(2 * size + 20), i);
        send_tm(stimulus::ipv4_packet(2 * size + 21), i);
        send_tm(stimulus::ipv4_packet(2 * size + 19), i);
      end
      if (mru < 1500) begin
        send_tm(stimulus::ipv4_packet(stimulus::random_range(mru + 1, 1500)), i, 1'b0, 1, 20);
      end
      wait_quiet();
    end

    // 1,500 bytes at MRU 1,492: the last fragment is a 50-byte frame
    send_tm(stimulus::ipv4_packet(1500), 9);
    send_tm(stimulus::ipv4_packet(1500, 5, 1'b0, 1'b0, 0, 8'd6, 9), 9);

    // Originals that are fragments, and bytes after the total length
    send_tm(stimulus::ipv4_packet(1400, 5, 1'b0, 1'b1, 100), 6);
    send_tm(stimulus::ipv4_packet(1400, 5, 1'b0, 1'b0, 200), 6);
    send_tm(stimulus::ipv4_packet(700, 5, 1'b0, 1'b1, 8000), 6);
    send_tm(stimulus::ipv4_packet(1000, 5, 1'b0, 1'b0, 0, 8'd17, 25), 6);

    // Jumbo packets
    send_tm(stimulus::ipv4_packet(9000), 0);
    send_tm(stimulus::ipv4_packet(9000), 9);
    send_tm(stimulus::ipv4_packet(9000), 11);
    send_tm(stimulus::ipv4_packet(9000), 12);
    send_tm(stimulus::ipv6_packet(8960), 12);
    wait_quiet();

    // Exceptions of oversized packets
    send_tm(stimulus::ipv4_packet(1500, 5, 1'b1), 0);
    send_tm(stimulus::ipv4_packet(1500, 6), 0);
    send_tm(stimulus::ipv4_packet(1500), 20);
    send_tm(stimulus::ipv6_packet(1500), 9);
    send_tm(stimulus::ipv6_packet(29), 0);

    // Sustained fragmentation at MRU 68
    for (int i = 0; i < 20; i++) begin
      send_tm(stimulus::ipv4_packet(stimulus::random_range(1400, 1500)), 0);
    end
    wait_quiet();
    mtx_mode = READY_RANDOM;
    for (int i = 0; i < 12; i++) begin
      send_tm(stimulus::ipv4_packet(stimulus::random_range(69, 1500)), stimulus::random_range(0, 3));
      send_tm(stimulus::ipv4_packet(stimulus::random_range(20, 300)), 10);
    end
    wait_quiet(40000);
    mtx_mode = READY_HIGH;
  endtask

  task automatic test_upstream();
    byte_q frame_bytes;
    int    gaps[$];

    configure_range(0, 16);
    wait_quiet();

    // Strip and realign: every length and empty value
    for (int length = 22; length <= 22 + 140; length++) begin
      byte_q decapsulated;
      decapsulated = slice(stimulus::ipv4_packet(200), 0, length - 8);
      send_mrx(stimulus::pppoe_frame(decapsulated, stimulus::random_range(0, 15)), stimulus::chance(30) ? stimulus::random_range(1, 3) : 0, 20);
    end
    for (int length = 62; length <= 62 + 70; length++) begin
      send_mrx(stimulus::pppoe_frame(stimulus::ipv6_packet(length - 62), stimulus::random_range(0, 15)), 0, 20);
    end
    send_mrx(stimulus::pppoe_frame(stimulus::ipv4_packet(1500), 3), 0, 30);
    send_mrx(stimulus::pppoe_frame(stimulus::ipv4_packet(9000), 4), 0, 30);
    send_mrx(stimulus::pppoe_frame(stimulus::ipv6_packet(8960), 5), 0, 0);
    wait_quiet();

    // Frames left unchanged
    send_mrx(stimulus::other_packet(16'h8863, 60), 0);
    send_mrx(stimulus::other_packet(16'h8863, 1500), 0);
    frame_bytes = stimulus::pppoe_frame(stimulus::ipv4_packet(100), 1);
    frame_bytes[14] = 8'h12;
    send_mrx(frame_bytes, 0);
    frame_bytes = stimulus::pppoe_frame(stimulus::ipv4_packet(100), 1);
    frame_bytes[15] = 8'h09;
    send_mrx(frame_bytes, 0);
    frame_bytes = stimulus::pppoe_frame(stimulus::ipv4_packet(100), 1);
    frame_bytes[20] = 8'hc0;
    send_mrx(frame_bytes, 0);
    frame_bytes = stimulus::pppoe_frame(stimulus::ipv4_packet(100), 1);
    frame_bytes[21] = 8'h57;
    frame_bytes[20] = 8'h80;
    send_mrx(frame_bytes, 0);
    send_mrx(slice(stimulus::pppoe_frame(stimulus::ipv4_packet(100), 1), 0, 21), 0);
    send_mrx(stimulus::ipv4_packet(200), 0);
    send_mrx(stimulus::other_packet(16'h8847, 1600), 0);
    send_mrx(stimulus::other_packet(16'h86dd, 100), 0);

    // TCP that is not a SYN, and a later fragment holding SYN-like bytes
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'h2000), 0, 8'h10, 16'h1234), 2), 0);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'h2000), 0, 8'h02, 16'h1234, 64), 2), 0);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(7, 6, stimulus::mss_options(4, 0, 16'h2000), 10, 8'h12, 16'h1234, 1, 1'b1), 2), 0);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv6_frame(5, no_options, 300, 8'h18, 16'h5555), 3), 0);

    // A long idle gap inside a frame
    gaps = {0, 0, 0, 0, 5, 0, 1, 0};
    send_mrx_gaps(stimulus::pppoe_frame(stimulus::ipv4_packet(600), 6), gaps);
    wait_quiet();

    // Random frames, back to back and with idle cycles
    for (int i = 0; i < 120; i++) begin
      send_mrx(stimulus::random_upstream(16), stimulus::chance(50) ? 0 : stimulus::random_range(1, 4), 15);
    end
    wait_quiet();
  endtask

  task automatic test_clamp();
    logic [15:0] mss;
    byte_q       options;
    byte_q       frame_bytes;
    byte_q       packet;
    int          gaps[$];
    int          offsets[$];
    int          words[$];
    int          sessions[$];
    logic [15:0] entries[$];
    int          order[$];
    int          edges[$];
    int          clamped_syns[4][4];
    int          unchanged_syns[4][2];
    int          clamped_total;
    int          off_total;
    int          below_total;

    for (int i = 0; i < 16; i++) begin
      write_clamp(i, clamp_entry(i != 5, 536 + 64 * i));
    end
    wait_quiet();

    // MSS at every option position, for every IPv4 header length
    for (int ihl = 5; ihl <= 15; ihl++) begin
      for (int position = 0; position <= 36; position++) begin
        int option_length;
        int session;
        option_length = 4 * stimulus::random_range((position + 4 + 3) / 4, 10);
        session       = stimulus::random_range(0, 15);
        case (stimulus::random_range(0, 9))
          0:       mss = 16'(536 + 64 * session);
          1:       mss = 16'(stimulus::random_range(1, 535));
          2:       mss = 16'hffff;
          default: mss = 16'(stimulus::random_range(536 + 64 * session + 1, 65535));
        endcase
        options = stimulus::mss_options(option_length, position, mss);
        frame_bytes = stimulus::tcp_ipv4_frame(ihl, 5 + option_length / 4, options, stimulus::random_range(0, 20), 8'h02,
                                     stimulus::chance(10) ? (stimulus::chance(50) ? 16'h0000 : 16'hffff) : 16'(stimulus::random32()));
        send_mrx(stimulus::pppoe_frame(frame_bytes, session), stimulus::random_range(0, 1), 10);
      end
    end

    // IPv6 SYNs
    for (int position = 0; position <= 36; position++) begin
      options = stimulus::mss_options(40, position, 16'(stimulus::random_range(1500, 9000)));
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv6_frame(15, options, 0, 8'h12, 16'(stimulus::random32())), stimulus::random_range(0, 15)), 0);
    end
    wait_quiet();

    // Typical 20-byte option list in a two-word frame, random bytes in the empty lanes
    for (int i = 0; i < 8; i++) begin
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd1460), 0, 8'h02, 16'(stimulus::random32())), i), 0);
    end

    // Data offset 5 with an MSS-like payload
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 5, {8'h02, 8'h04, 8'hff, 8'hff}, 0, 8'h02, 16'h4321), 1), 0);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 5, no_options, 0, 8'h02, 16'h4321), 1), 0);

    // 40 option bytes, MSS at 0, an option starting at 39
    options = stimulus::mss_options(39, 0, 16'd9000);
    options.push_back(8'h08);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 15, options, 10, 8'h02, 16'h1111), 2), 0);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(15, 15, options, 0, 8'h02, 16'h1111), 2), 0);

    // A 20-byte option list, then an 18-byte Fast Open cookie across the
    // window end: the MSS was found before it, so the SYN is clamped
    options = stimulus::common_syn_options(16'd9000);
    append(options, {8'h22, 8'h12});
    append(options, stimulus::random_bytes(16));
    append(options, {8'h01, 8'h01});
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 15, options, 0, 8'h02, 16'h1212), 2), 0);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(15, 15, options, 12, 8'h02, 16'h1212), 3), 0);

    // MSS option past the window
    for (int position = 37; position <= 39; position++) begin
      options = slice(stimulus::mss_options(44, position, 16'd9000), 0, 40);
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 15, options, 20, 8'h02, 16'h2222), 3), 0);
    end

    // Malformed options
    options = {8'h02, 8'h04, 8'h23, 8'h28, 8'h03, 8'h00, 8'h01, 8'h01};
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 7, options, 0, 8'h02, 16'h3333), 4), 0);
    options = {8'h01, 8'h08, 8'h01, 8'h02, 8'h04, 8'h23, 8'h28, 8'h00};
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 7, options, 0, 8'h02, 16'h3333), 4), 0);
    options = stimulus::mss_options(28, 0, 16'd9000);
    append(options, {8'h05, 8'h0a, 8'h00, 8'h00});
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 13, options, 30, 8'h02, 16'h3333), 4), 0);
    options = stimulus::mss_options(19, 4, 16'd9000);
    options.push_back(8'h08);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, options, 30, 8'h02, 16'h3333), 4), 0);
    for (int ihl = 5; ihl <= 15; ihl++) begin
      options = stimulus::mss_options(36, 4 * (ihl % 4), 16'd9000);
      append(options, {8'h08, 8'h0a, 8'h00, 8'h00});
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(ihl, 15, options, 0, 8'h02, 16'h3333), 4), 0);
      options = stimulus::mss_options(32, 4 * (ihl % 4), 16'd9000);
      append(options, {8'h08, 8'h0a, 8'h00, 8'h00});
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(ihl, 14, options, 20, 8'h02, 16'h3333), 4), 0);
    end

    // Options cut by the end of the frame, EOL before the MSS, data offset below 5, short header
    options = stimulus::mss_options(40, 8, 16'd9000);
    send_mrx(stimulus::pppoe_frame(slice(stimulus::tcp_ipv4_frame(5, 15, options, 0, 8'h02, 16'h4444), 0, 54 + 20), 5), 0);
    send_mrx(stimulus::pppoe_frame(slice(stimulus::tcp_ipv4_frame(5, 15, options, 0, 8'h02, 16'h4444), 0, 54 + 10), 6), 0);
    options = {8'h01, 8'h00, 8'h02, 8'h04, 8'h23, 8'h28, 8'h01, 8'h01};
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 7, options, 0, 8'h02, 16'h4444), 6), 0);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 4, no_options, 8, 8'h02, 16'h4444), 6), 0);
    send_mrx(stimulus::pppoe_frame(slice(stimulus::tcp_ipv4_frame(5, 5, no_options, 0, 8'h02, 16'h4444), 0, 34 + 16), 6), 0);
    send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd9000), 0, 8'h10, 16'h4444), 6), 0);

    // IPv6 extension headers
    offsets = {0, 43, 44, 50, 51, 60, 135, 139, 140, 253, 254};
    foreach (offsets[i]) begin
      options = stimulus::mss_options(20, 0, 16'd9000);
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv6_frame(10, options, 0, stimulus::chance(50) ? 8'h02 : 8'h10, 16'h5555,
                                          8'(offsets[i])), 7), 0);
    end
    send_mrx(stimulus::pppoe_frame(stimulus::ipv6_packet(100, 8'd17), 7), 0);
    wait_quiet();

    // Idle cycles among the first three words
    options = stimulus::mss_options(40, 20, 16'd9000);
    frame_bytes = stimulus::tcp_ipv4_frame(15, 15, options, 40, 8'h02, 16'h6666);
    gaps = {0, 1, 0};
    send_mrx_gaps(stimulus::pppoe_frame(frame_bytes, 8), gaps);
    gaps = {0, 0, 1};
    send_mrx_gaps(stimulus::pppoe_frame(frame_bytes, 8), gaps);
    gaps = {1, 1, 0, 2};
    send_mrx_gaps(stimulus::pppoe_frame(frame_bytes, 9), gaps);
    wait_quiet();
    read_status();
    wait_quiet();
    gaps = {0, 2, 0};
    send_mrx_gaps(stimulus::pppoe_frame(frame_bytes, 8), gaps);
    gaps = {0, 1, 1};
    send_mrx_gaps(stimulus::pppoe_frame(frame_bytes, 9), gaps);
    gaps = {0, 0, 3};
    send_mrx_gaps(stimulus::pppoe_frame(frame_bytes, 10), gaps);
    gaps = {3, 2};
    send_mrx_gaps(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd9000), 0, 8'h02, 16'h7777), 11), gaps);
    wait_quiet();
    if (late_count != 32'd4) begin
      fail($sformatf("bench error: late SYN count %0d, expected 4", late_count));
    end
    read_status();
    wait_quiet();

    // Every clamp memory and quarter
    // Words 0x00 and 0xff and the walking ones and zeros of the word address
    // are written in all four memories, so a lookup that takes a wrong memory,
    // word or quarter reads another written entry. Every entry has its own MSS,
    // so that entry gives another result on a SYN that is clamped.
    clamped_syns   = '{default: '{default: 0}};
    unchanged_syns = '{default: '{default: 0}};
    clamped_total  = 0;
    off_total      = 0;
    below_total    = 0;
    words          = {8'h00, 8'hff};
    for (int address_bit = 0; address_bit < 8; address_bit++) begin
      words.push_back(1 << address_bit);
      words.push_back(8'hff ^ (1 << address_bit));
    end
    for (int memory = 0; memory < 4; memory++) begin
      packet = {};
      foreach (words[w]) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          int session;
          session = 1024 * memory + 4 * words[w] + quarter;
          entries.push_back(clamp_entry((w + quarter + memory) % 7 != 3, 600 + 5 * sessions.size()));
          sessions.push_back(session);
          add_command(packet, OP_CLAMP_WRITE, 16'(session), {16'd0, entries[$]});
        end
      end
      send_tm(packet, 0, 1'b1);
    end
    wait_quiet();

    // One SYN on each entry in shuffled order, so that lookups of different
    // memories follow each other, then the memory edges back to back
    foreach (sessions[i]) begin
      order.push_back(i);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      int other;
      int kept;
      other        = stimulus::random_range(0, i);
      kept         = order[i];
      order[i]     = order[other];
      order[other] = kept;
    end
    edges = {12'h3ff, 12'h400, 12'h7ff, 12'h800, 12'hbff, 12'hc00, 12'hfff, 12'h000};
    foreach (edges[e]) begin
      foreach (sessions[i]) begin
        if (sessions[i] == edges[e]) begin
          order.push_back(i);
        end
      end
    end
    if (order.size() != sessions.size() + edges.size()) begin
      fail("bench error: a memory edge is missing from the clamp entries");
    end
    foreach (order[n]) begin
      int             i;
      int             limit;
      int             memory;
      int             quarter;
      upstream_result predicted;
      i       = order[n];
      limit   = int'(entries[i][14:0]);
      memory  = sessions[i] / 1024;
      quarter = sessions[i] % 4;
      if (entries[i][15] && (n % 5 == 2)) begin
        case (stimulus::random_range(0, 2))
          0:       mss = 16'(limit);
          1:       mss = 16'(limit - 1);
          default: mss = 16'(stimulus::random_range(1, limit - 1));
        endcase
      end else begin
        case (stimulus::random_range(0, 4))
          0:       mss = 16'(limit + 1);
          1:       mss = 16'hffff;
          default: mss = 16'(stimulus::random_range(limit + 1, 65535));
        endcase
      end
      frame_bytes = window_syn(sessions[i], mss);
      predicted   = upstream_frame(frame_bytes, entries[i], 1'b0, 1'b0);
      if (!predicted.mss_found || predicted.out.tag != CLS_NORMAL) begin
        fail($sformatf("bench error: SYN on clamp entry %03h not read with tag 0", sessions[i]));
      end
      if (predicted.clamped) begin
        clamped_syns[memory][quarter]++;
      end else begin
        unchanged_syns[memory][entries[i][15]]++;
      end
      send_mrx(frame_bytes, (n < sessions.size()) ? stimulus::random_range(0, 1) : 0, 0);
    end
    wait_quiet();
    for (int memory = 0; memory < 4; memory++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (clamped_syns[memory][quarter] == 0) begin
          fail($sformatf("bench error: no clamped SYN on clamp memory %0d quarter %0d", memory, quarter));
        end
        clamped_total += clamped_syns[memory][quarter];
      end
      if (unchanged_syns[memory][0] == 0 || unchanged_syns[memory][1] == 0) begin
        fail($sformatf("bench error: clamp memory %0d lacks a SYN with clamping off or with its MSS at or below the limit",
                       memory));
      end
      off_total   += unchanged_syns[memory][0];
      below_total += unchanged_syns[memory][1];
    end
    $display("clamp memories: %0d SYNs on %0d entries, %0d clamped, %0d with clamping off, %0d at or below the limit",
             order.size(), sessions.size(), clamped_total, off_total, below_total);
  endtask

  task automatic test_config();
    byte_q packet;
    int    session;

    configure_range(0, 32);
    wait_quiet();

    // Refused and accepted MRU values
    packet = {};
    add_command(packet, OP_SESSION_WRITE, 16'd20, session_entry(16'h6020, 24, 1'b1, 1'b1));
    add_command(packet, OP_SESSION_READ, 16'd20, 32'd0);
    add_command(packet, OP_SESSION_WRITE, 16'd21, session_entry(16'h6021, 67, 1'b1, 1'b1));
    add_command(packet, OP_SESSION_WRITE, 16'd22, session_entry(16'h6022, 68, 1'b1, 1'b1));
    add_command(packet, OP_SESSION_WRITE, 16'd23, session_entry(16'h6023, 24, 1'b0, 1'b1));
    add_command(packet, OP_SESSION_READ, 16'd21, 32'd0);
    add_command(packet, OP_SESSION_READ, 16'd22, 32'd0);
    add_command(packet, OP_SESSION_READ, 16'd23, 32'd0);
    send_tm(packet, 0, 1'b1);
    send_tm(stimulus::ipv4_packet(200), 20);
    send_tm(stimulus::ipv4_packet(200), 21);
    send_tm(stimulus::ipv4_packet(200), 22);
    send_tm(stimulus::ipv4_packet(200), 23);
    wait_quiet();

    // A rewrite with fewer bits set, read back
    packet = {};
    add_command(packet, OP_SESSION_WRITE, 16'd24, session_entry(16'hffff, 16383, 1'b1, 1'b1));
    add_command(packet, OP_SESSION_WRITE, 16'd24, session_entry(16'h0100, 1480, 1'b1, 1'b0));
    add_command(packet, OP_SESSION_READ, 16'd24, 32'd0);
    add_command(packet, OP_CLAMP_WRITE, 16'd24, 32'h0000_ffff);
    add_command(packet, OP_CLAMP_WRITE, 16'd24, 32'hffff_8001);
    add_command(packet, OP_CLAMP_READ, 16'd24, 32'd0);
    send_tm(packet, 0, 1'b1);
    wait_quiet();

    // Write then an immediate data packet on the same session
    for (int round = 0; round < 4; round++) begin
      packet = {};
      add_command(packet, OP_SESSION_WRITE, 16'd7, session_entry(16'(stimulus::random32()), stimulus::random_range(68, 300), 1'b1, 1'b1));
      send_tm(packet, 0, 1'b1);
      send_tm(stimulus::ipv4_packet(stimulus::random_range(200, 400)), 7);
      packet = {};
      add_command(packet, OP_SESSION_WRITE, 16'd7, session_entry(16'(stimulus::random32()), 1500, round % 2 == 1, 1'b1));
      send_tm(packet, 0, 1'b1);
      send_tm(stimulus::ipv4_packet(100), 7);
    end
    wait_quiet();

    // Sessions 2k and 2k+1, clamp entries 4 to 7, in one packet each
    for (int k = 4; k < 8; k++) begin
      packet = {};
      add_command(packet, OP_SESSION_WRITE, 16'(2 * k), session_entry(16'h8000 | 16'(2 * k), 600 + k, 1'b1, 1'b1));
      add_command(packet, OP_SESSION_WRITE, 16'(2 * k + 1), session_entry(16'h9000 | 16'(2 * k + 1), 700 + k, 1'b1, 1'b0));
      add_command(packet, OP_SESSION_READ, 16'(2 * k), 32'd0);
      add_command(packet, OP_SESSION_READ, 16'(2 * k + 1), 32'd0);
      send_tm(packet, 0, 1'b1);
      send_tm(stimulus::ipv4_packet(1000), 2 * k);
      send_tm(stimulus::ipv4_packet(1000), 2 * k + 1);
    end
    packet = {};
    for (int i = 4; i < 8; i++) begin
      add_command(packet, OP_CLAMP_WRITE, 16'(i), {16'd0, clamp_entry(1'b1, 700 + 10 * i)});
    end
    for (int i = 3; i < 9; i++) begin
      add_command(packet, OP_CLAMP_READ, 16'(i), 32'd0);
    end
    send_tm(packet, 0, 1'b1);
    wait_quiet();
    for (int i = 3; i < 9; i++) begin
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd1460), 0, 8'h02, 16'(stimulus::random32())), i), 0);
    end
    wait_quiet();

    // Entries in every session and clamp memory, both halves and all quarters of a word
    for (int memory = 0; memory < 8; memory++) begin
      int base;
      base   = 512 * memory + 2 * memory;
      packet = {};
      add_command(packet, OP_SESSION_WRITE, 16'(base), session_entry(16'h4000 | 16'(base), 200 + 20 * memory, 1'b1, 1'b1));
      add_command(packet, OP_SESSION_WRITE, 16'(base + 1), session_entry(16'h5000 | 16'(base + 1), 1500 - 10 * memory, 1'b1, 1'b0));
      add_command(packet, OP_SESSION_WRITE, 16'(base + 257), session_entry(16'h7000 | 16'(memory), 900, 1'b1, 1'b1));
      add_command(packet, OP_SESSION_READ, 16'(base), 32'd0);
      add_command(packet, OP_SESSION_READ, 16'(base + 1), 32'd0);
      add_command(packet, OP_SESSION_READ, 16'(base + 257), 32'd0);
      send_tm(packet, 0, 1'b1);
      send_tm(stimulus::ipv4_packet(600), base);
      send_tm(stimulus::ipv4_packet(600), base + 1);
      send_tm(stimulus::ipv4_packet(600), base + 257);
    end
    for (int memory = 0; memory < 4; memory++) begin
      int base;
      base   = 1024 * memory + 4 * memory + 64;
      packet = {};
      for (int quarter = 0; quarter < 4; quarter++) begin
        add_command(packet, OP_CLAMP_WRITE, 16'(base + quarter), {16'd0, clamp_entry(1'b1, 600 + 100 * memory + 10 * quarter)});
      end
      add_command(packet, OP_CLAMP_WRITE, 16'(base + 515), {16'd0, clamp_entry(1'b1, 540 + memory)});
      for (int quarter = 0; quarter < 4; quarter++) begin
        add_command(packet, OP_CLAMP_READ, 16'(base + quarter), 32'd0);
      end
      add_command(packet, OP_CLAMP_READ, 16'(base + 515), 32'd0);
      send_tm(packet, 0, 1'b1);
    end
    // Rewrite one half and one quarter in separate packets, the others must stay
    for (int memory = 0; memory < 8; memory++) begin
      write_session(512 * memory + 2 * memory + 1, session_entry(16'h3000 | 16'(memory), 700, 1'b1, 1'b1));
    end
    for (int memory = 0; memory < 4; memory++) begin
      write_clamp(1024 * memory + 4 * memory + 64 + 2, clamp_entry(1'b1, 520 + memory));
    end
    wait_quiet();
    packet = {};
    for (int memory = 0; memory < 8; memory++) begin
      add_command(packet, OP_SESSION_READ, 16'(512 * memory + 2 * memory), 32'd0);
      add_command(packet, OP_SESSION_READ, 16'(512 * memory + 2 * memory + 1), 32'd0);
    end
    for (int memory = 0; memory < 4; memory++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        add_command(packet, OP_CLAMP_READ, 16'(1024 * memory + 4 * memory + 64 + quarter), 32'd0);
      end
    end
    send_tm(packet, 0, 1'b1);
    for (int memory = 0; memory < 8; memory++) begin
      send_tm(stimulus::ipv4_packet(800), 512 * memory + 2 * memory);
      send_tm(stimulus::ipv4_packet(800), 512 * memory + 2 * memory + 1);
    end
    wait_quiet();
    for (int memory = 0; memory < 4; memory++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd1460), 0, 8'h02,
                                                                16'(stimulus::random32())), 1024 * memory + 4 * memory + 64 + quarter), 2);
      end
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd1460), 0, 8'h02,
                                                              16'(stimulus::random32())), 1024 * memory + 4 * memory + 64 + 515), 2);
    end
    wait_quiet();

    // Unknown opcodes, no-operation, ignored index bits and trailing bytes
    packet = {};
    add_command(packet, 8'h07, 16'd1, 32'd0);
    add_command(packet, OP_NOP, 16'd1, 32'd0);
    add_command(packet, 8'hff, 16'd1, 32'hffff_ffff);
    add_command(packet, OP_SESSION_WRITE, 16'hf01e, session_entry(16'h601e, 900, 1'b1, 1'b1));
    add_command(packet, OP_SESSION_READ, 16'h001e, 32'd0);
    add_command(packet, OP_CLAMP_WRITE, 16'ha01e, 32'h0000_8400);
    add_command(packet, OP_CLAMP_READ, 16'h501e, 32'd0);
    add_command(packet, OP_STATUS_READ, 16'd3, 32'd0);
    add_command(packet, OP_STATUS_READ, 16'h0fff, 32'd0);
    add_command(packet, OP_STATUS_READ, 16'd2, 32'd0);
    append(packet, {8'h01, 8'h55, 8'h00, 8'h01, 8'h00});
    send_tm(packet, 0, 1'b1);
    send_tm(stimulus::ipv4_packet(1000), 30);
    wait_quiet();

    // Packets whose last word holds no whole command: its bytes are ignored
    for (int length = 1; length < 8; length += 3) begin
      byte_q partial;
      partial = {8'h02, 8'h66, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00};
      partial = slice(partial, 0, length);
      send_tm(partial, 0, 1'b1);
      send_tm(stimulus::ipv4_packet(300), 3);
      packet = {};
      for (int i = 0; i < 8; i++) begin
        add_command(packet, OP_SESSION_READ, 16'(i), 32'd0);
      end
      partial[0] = OP_CLAMP_WRITE;
      append(packet, partial);
      send_tm(packet, 0, 1'b1);
      send_tm(stimulus::ipv4_packet(300), 3);
    end
    packet = {};
    add_command(packet, OP_SESSION_READ, 16'd3, 32'd0);
    add_command(packet, OP_CLAMP_READ, 16'd3, 32'd0);
    send_tm(packet, 0, 1'b1);
    wait_quiet();

    // Clamp writes while upstream lookups of other entries take four cycles of
    // every five, so the merged word must wait for a free cycle twice
    packet = {};
    for (int i = 40; i < 56; i++) begin
      add_command(packet, OP_CLAMP_WRITE, 16'(i), {16'd0, clamp_entry(1'b1, 1000 + i)});
    end
    send_tm(packet, 0, 1'b1);
    wait_quiet();
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 50; i++) begin
        send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 5, no_options, 0, 8'h10, 16'(stimulus::random32())),
                                       48 + i % 8), (i % 4 == 0) ? 1 : 0);
      end
      cycles(10 + round);
      packet = {};
      add_command(packet, OP_CLAMP_WRITE, 16'(40 + round % 4), {16'd0, clamp_entry(round < 4, 700 + 10 * round)});
      add_command(packet, OP_CLAMP_READ, 16'(40 + (round + 1) % 4), 32'd0);
      send_tm(packet, 0, 1'b1);
      wait_quiet();
      for (int i = 40; i < 56; i += (i < 44) ? 1 : 3) begin
        send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 6, stimulus::mss_options(4, 0, 16'd1460), 0, 8'h02,
                                                                16'(stimulus::random32())), i), 0);
      end
      wait_quiet();
    end

    // Reads and writes of both tables in mid-traffic
    for (int round = 0; round < 30; round++) begin
      int count;
      for (int i = 0; i < 3; i++) begin
        packet = stimulus::random_downstream(32, session);
        send_tm(packet, session, 1'b0, stimulus::random_range(0, 2), 10);
      end
      for (int i = 0; i < 4; i++) begin
        send_mrx(stimulus::random_upstream(32), stimulus::random_range(0, 3), 10);
      end
      packet = {};
      count  = stimulus::random_range(1, 12);
      for (int i = 0; i < count; i++) begin
        int index;
        index = stimulus::random_range(0, 31);
        case (stimulus::random_range(0, 4))
          0: add_command(packet, OP_SESSION_WRITE, 16'(index),
                         session_entry(16'(stimulus::random32()), stimulus::random_range(68, 2000), 1'b1, stimulus::chance(80)));
          1: add_command(packet, OP_SESSION_READ, 16'(index), 32'd0);
          2: add_command(packet, OP_CLAMP_WRITE, 16'(index), {16'd0, clamp_entry(stimulus::chance(80), stimulus::random_range(500, 1500))});
          3: add_command(packet, OP_CLAMP_READ, 16'(index), 32'd0);
          default: add_command(packet, OP_NOP, 16'(index), 32'd0);
        endcase
      end
      send_tm(packet, 0, 1'b1, stimulus::random_range(0, 3));
      cycles(stimulus::random_range(0, 40));
    end
    wait_quiet();

    // Responses held behind back-to-back upstream frames, input held behind them
    for (int i = 0; i < 30; i++) begin
      send_mrx(stimulus::pppoe_frame(stimulus::ipv4_packet(986), i % 32), 0, 0);
    end
    cycles(6);
    packet = {};
    for (int i = 0; i < 16; i++) begin
      add_command(packet, (i % 2 == 0) ? OP_SESSION_READ : OP_CLAMP_READ, 16'(i), 32'd0);
    end
    send_tm(packet, 0, 1'b1);
    for (int i = 0; i < 6; i++) begin
      packet = {};
      add_command(packet, OP_SESSION_READ, 16'(i + 16), 32'd0);
      send_tm(packet, 0, 1'b1);
      send_tm(stimulus::ipv4_packet(300), i);
    end
    wait_quiet();
    read_status();
    wait_quiet();
  endtask

  // Mixed traffic on every interface with configuration and back-pressure
  task automatic test_random();
    byte_q packet;
    int    session;

    packet = {};
    for (int i = 0; i < 32; i++) begin
      add_command(packet, OP_SESSION_WRITE, 16'(i),
                  session_entry(16'(stimulus::random32()), stimulus::random_range(68, 2000), 1'b1, i % 5 != 0));
      add_command(packet, OP_CLAMP_WRITE, 16'(i), {16'd0, clamp_entry(i % 7 != 0, stimulus::random_range(500, 1460))});
    end
    send_tm(packet, 0, 1'b1);
    wait_quiet();
    mtx_mode = READY_RANDOM;
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < 6; i++) begin
        packet = stimulus::random_downstream(32, session);
        send_tm(packet, session, 1'b0, stimulus::random_range(0, 3), 15);
        send_mrx(stimulus::random_upstream(32), stimulus::random_range(0, 6), 15);
      end
      if (stimulus::chance(50)) begin
        packet = {};
        for (int i = 0; i < stimulus::random_range(1, 6); i++) begin
          int index;
          index = stimulus::random_range(0, 31);
          case (stimulus::random_range(0, 3))
            0: add_command(packet, OP_SESSION_WRITE, 16'(index),
                           session_entry(16'(stimulus::random32()), stimulus::random_range(68, 2000), 1'b1, 1'b1));
            1: add_command(packet, OP_SESSION_READ, 16'(index), 32'd0);
            2: add_command(packet, OP_CLAMP_WRITE, 16'(index), {16'd0, clamp_entry(1'b1, stimulus::random_range(500, 1460))});
            default: add_command(packet, OP_CLAMP_READ, 16'(index), 32'd0);
          endcase
        end
        send_tm(packet, 0, 1'b1, stimulus::random_range(0, 3));
      end
      while (tm_queue.size() > 4) begin
        @(negedge clk);
      end
      mtx_mode = stimulus::chance(30) ? READY_MAC : READY_RANDOM;
    end
    wait_quiet(40000);
    mtx_mode = READY_HIGH;
    read_status();
    wait_quiet();
  endtask

  task automatic test_bist_command();
    byte_q packet;

    configure_range(0, 16);
    wait_quiet();

    // Idle port, upstream traffic during the run
    packet = {};
    add_command(packet, OP_BIST_START, 16'd0, 32'd0);
    add_command(packet, OP_STATUS_READ, 16'd2, 32'd0);
    add_command(packet, OP_SESSION_READ, 16'd3, 32'd0);
    add_command(packet, OP_CLAMP_READ, 16'd3, 32'd0);
    send_tm(packet, 0, 1'b1);
    send_tm(stimulus::ipv4_packet(300), 3);
    for (int i = 0; i < 60; i++) begin
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 5, no_options, stimulus::random_range(0, 200), 8'h10, 16'(stimulus::random32())), i % 16),
               stimulus::random_range(20, 60));
    end
    wait_quiet(12000);
    if (mbist_cycles_max < 0 || bist_frames_checked < 10) begin
      fail($sformatf("bench error: %0d BIST runs timed, %0d upstream frames inside a run", mbist_cycles_max,
                     bist_frames_checked));
    end

    // Refused while mtx_ready is held low
    configure_range(0, 16);
    wait_quiet();
    mtx_mode = READY_LOW;
    send_tm(stimulus::ipv4_packet(800), 1);
    send_tm(stimulus::ipv4_packet(3000), 2);
    cycles(40);
    bist_command_busy = 1'b1;
    packet = {};
    add_command(packet, OP_BIST_START, 16'd0, 32'd0);
    add_command(packet, OP_SESSION_READ, 16'd2, 32'd0);
    add_command(packet, OP_CLAMP_READ, 16'd2, 32'd0);
    send_tm(packet, 0, 1'b1);
    send_tm(stimulus::ipv4_packet(100), 2);
    while (response_queue.size() == 0) begin
      @(negedge clk);
    end
    while (bist_busy_pending > 0) begin
      @(negedge clk);
    end
    bist_command_busy = 1'b0;
    cycles(20);
    mtx_mode = READY_HIGH;
    wait_quiet();

    // Drained within the limit, then run
    mtx_mode = READY_LOW;
    send_tm(stimulus::ipv4_packet(1500), 4);
    send_tm(stimulus::ipv4_packet(700), 5);
    cycles(30);
    packet = {};
    add_command(packet, OP_BIST_START, 16'd0, 32'd0);
    add_command(packet, OP_STATUS_READ, 16'd2, 32'd0);
    send_tm(packet, 0, 1'b1);
    cycles(100);
    mtx_mode = READY_HIGH;
    wait_quiet(12000);
    send_tm(stimulus::ipv4_packet(100), 4);
    wait_quiet();

    // Start directly behind a packet, long fragmented ones included, which must leave whole first
    for (int round = 0; round < 24; round++) begin
      int lengths[4] = '{60, 130, 1400, 2600};
      int length;
      int gap;
      length = lengths[round % 4];
      gap    = (round / 4) * (round / 4);
      configure_range(0, 4);
      write_session(6, session_entry(16'h6006, (length > 1000) ? 140 + 20 * (round / 4) : 1500, 1'b1, 1'b1));
      wait_quiet();
      mtx_mode = (round % 8 >= 6) ? READY_LOW : READY_HIGH;
      send_tm(stimulus::ipv4_packet(length), 6);
      packet = {};
      add_command(packet, OP_BIST_START, 16'd0, 32'd0);
      add_command(packet, OP_STATUS_READ, 16'd2, 32'd0);
      add_command(packet, OP_SESSION_READ, 16'd6, 32'd0);
      send_tm(packet, 0, 1'b1, gap);
      if (mtx_mode == READY_LOW) begin
        cycles(20 + 5 * round);
        mtx_mode = READY_HIGH;
      end
      wait_quiet(12000);
    end

    // Start behind a one-word frame, swept over the gap: the run must wait for the
    // word in the assembly stages as well as for the buffer
    for (int round = 0; round < 9; round++) begin
      byte_q single;
      int    session;
      configure_range(0, 4);
      write_session(5, session_entry(16'h6005, 1500, 1'b0, 1'b1));
      wait_quiet();
      case (round % 3)
        0: begin
          single  = stimulus::ipv4_packet(stimulus::random_range(20, 42));
          session = 1;
        end
        1: begin
          single  = stimulus::other_packet(16'h0806, stimulus::random_range(42, 64));
          session = 2;
        end
        default: begin
          single  = stimulus::ipv4_packet(stimulus::random_range(20, 50));
          session = 5;
        end
      endcase
      send_tm(single, session);
      packet = {};
      add_command(packet, OP_BIST_START, 16'd0, 32'd0);
      add_command(packet, OP_SESSION_READ, 16'(session), 32'd0);
      send_tm(packet, 0, 1'b1, round / 3);
      wait_quiet(12000);
    end

    // Pin start racing a command start: one run, the command ignored if it came second
    bist_race_armed = 1'b1;
    for (int offset = 0; offset < 24; offset++) begin
      tm_item start;
      configure_range(0, 2);
      wait_quiet();
      packet = {};
      add_command(packet, OP_BIST_START, 16'(offset), 32'd0);
      send_tm(packet, 0, 1'b1);
      start = tm_queue[$];
      while (start.word_edges.size() < 1) begin
        @(negedge clk);
      end
      cycles(offset);
      $display("%0d pin start %0d cycles after the BIST start command", cycle, offset);
      test_bist_start = 1'b1;
      @(negedge clk);
      test_bist_start = 1'b0;
      for (int wait_cycles = 0; bist_active; wait_cycles++) begin
        if (wait_cycles == 8000) begin
          fail("memory BIST not done 8000 cycles after a pin start that met a command start");
          break;
        end
        @(negedge clk);
      end
      cycles(300);
      // Discarded with the engine's words by the pin start: no response
      if (response_queue.size() > 0 && response_queue[0].bist_race && response_seen_queue.size() == 0) begin
        void'(response_queue.pop_front());
        bist_race_outcomes[2]++;
      end
      wait_quiet(12000);
    end
    bist_race_armed = 1'b0;
    $display("BIST start race: %0d runs by command, %0d busy, %0d discarded", bist_race_outcomes[0],
             bist_race_outcomes[1], bist_race_outcomes[2]);
    configure_range(0, 4);
    send_tm(stimulus::ipv4_packet(300), 2);
    wait_quiet();
  endtask

  task automatic test_bist_pin();
    byte_q  packet;
    tm_item cut;
    int     first_run;

    configure_range(0, 16);
    wait_quiet();

    // Start in mid-packet, a second start during the run
    send_tm(stimulus::ipv4_packet(1486), 2);
    cut = tm_queue[$];
    for (int i = 0; i < 200; i++) begin
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 5, no_options, stimulus::random_range(0, 100), 8'h10, 16'(stimulus::random32())), i % 16),
               stimulus::random_range(2, 20));
    end
    while (cut.word_edges.size() < 12) begin
      @(negedge clk);
    end
    test_bist_start = 1'b1;
    @(negedge clk);
    test_bist_start = 1'b0;
    cycles(1000);
    test_bist_start = 1'b1;
    @(negedge clk);
    test_bist_start = 1'b0;
    while (bist_active) begin
      @(negedge clk);
    end
    first_run = mbist_cycles_last;
    if (bist_frames_checked < 10) begin
      fail("bench error: fewer than 10 upstream frames inside the BIST run");
    end
    if (bist_cut_words != 1) begin
      fail($sformatf("%0d closing words with tag 7 after a start in mid-packet, expected 1", bist_cut_words));
    end

    // The tail of the cut packet is discarded, the tables read zero
    send_tm(stimulus::ipv4_packet(200), 2);
    packet = {};
    add_command(packet, OP_STATUS_READ, 16'd2, 32'd0);
    add_command(packet, OP_SESSION_READ, 16'd2, 32'd0);
    add_command(packet, OP_CLAMP_READ, 16'd9, 32'd0);
    send_tm(packet, 0, 1'b1);
    wait_quiet(12000);
    configure_range(0, 16);
    send_tm(stimulus::ipv4_packet(200), 2);
    wait_quiet();

    // Start on an idle port
    test_bist_start = 1'b1;
    @(negedge clk);
    test_bist_start = 1'b0;
    cycles(4);
    while (bist_active) begin
      @(negedge clk);
    end
    if (bist_cut_words != 1) begin
      fail("closing word with tag 7 after a start on an idle port");
    end
    if (first_run > mbist_cycles_last + 500) begin
      fail($sformatf("run with a second start took %0d cycles, one without %0d", first_run, mbist_cycles_last));
    end
    configure_range(0, 4);
    send_tm(stimulus::ipv4_packet(200), 1);
    wait_quiet();
  endtask

  // ===========================================================================
  // Memory BIST integration sequence
  // ===========================================================================
  // Pin start, then command start, on an idle port. Edge 1 is the edge at
  // which the start is first sampled.
  function automatic bit response_is(response_seen seen, byte_q expected);
    for (int i = 0; i < 8; i++) begin
      if (seen.data[i] !== expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic expect_response(byte_q expected, string what);
    response_seen seen;
    if (responses_recorded.size() == 0) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    seen = responses_recorded[$];
    if (!response_is(seen, expected)) begin
      fail($sformatf("%s: response %s, expected %s", what, hex_bytes(seen.data, 0, 8), hex_bytes(expected, 0, 8)));
    end
  endtask

  task automatic test_bist_sequence();
    byte_q  packet;
    byte_q  expected;
    tm_item command_item;
    longint first_edge;
    longint edge_number;
    int     ready_low_edge;
    int     done_low_edge;
    int     done_high_edge;
    int     response_edge;
    int     ready_high_edge;

    configure_range(0, 16);
    wait_quiet();

    // Pin start: mbist mode, one-cycle pulse after a low cycle
    test_mode    = 1'b1;
    test_scan_en = 1'b0;
    cycles(2);
    test_bist_start = 1'b1;
    @(negedge clk);
    first_edge      = cycle;
    test_bist_start = 1'b0;
    ready_low_edge  = 0;
    done_low_edge   = 0;
    done_high_edge  = 0;
    for (int edges = 1; edges <= 6000; edges++) begin
      edge_number = cycle - first_edge + 1;
      if (ready_low_edge == 0 && tm_ready === 1'b0) begin
        ready_low_edge = int'(edge_number);
      end
      if (done_low_edge == 0 && test_bist_done === 1'b0) begin
        done_low_edge = int'(edge_number);
      end
      if (done_low_edge != 0 && test_bist_done === 1'b1) begin
        done_high_edge = int'(edge_number);
        break;
      end
      @(negedge clk);
    end
    if (done_low_edge == 0 || done_low_edge > 2) begin
      fail($sformatf("pin start: test_bist_done low after edge %0d, expected edge 2 at the latest", done_low_edge));
    end
    if (done_high_edge == 0) begin
      fail("pin start: test_bist_done not high within 6000 cycles");
    end else if (test_bist_fail !== 1'b0) begin
      fail("pin start: test_bist_fail set after a run on fault-free memories");
    end
    ready_high_edge = 0;
    for (int edges = 0; edges < 20 && ready_high_edge == 0; edges++) begin
      if (tm_ready === 1'b1) begin
        ready_high_edge = int'(cycle - first_edge + 1);
      end else begin
        @(negedge clk);
      end
    end
    $display("BIST sequence, pin start: tm_ready low after edge %0d, test_bist_done low after edge %0d and high after edge %0d, tm_ready high after edge %0d",
             ready_low_edge, done_low_edge, done_high_edge, ready_high_edge);

    // Read-out by status word 2 while test_bist_done is high
    packet = {8'h06, 8'h21, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
    send_tm(packet, 0, 1'b1);
    wait_quiet();
    expected = {8'h06, 8'h21, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00};
    expect_response(expected, "status word 2 after a pin start");
    if (test_bist_done !== 1'b1) begin
      fail("pin start: test_bist_done fell before the next start");
    end
    test_mode = 1'b0;

    // Tables again, and traffic
    configure_range(0, 16);
    send_tm(stimulus::ipv4_packet(1000), 3);
    wait_quiet();

    // Command start: one command word, answered with the fail bits
    packet = {8'h05, 8'h22, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    send_tm(packet, 0, 1'b1);
    command_item = tm_queue[$];
    while (command_item.word_edges.size() == 0) begin
      @(negedge clk);
    end
    first_edge      = command_item.word_edges[0];
    ready_low_edge  = 0;
    done_low_edge   = 0;
    done_high_edge  = 0;
    response_edge   = 0;
    ready_high_edge = 0;
    for (int edges = 1; edges <= 6400; edges++) begin
      edge_number = cycle - first_edge + 1;
      if (ready_low_edge == 0 && tm_ready === 1'b0) begin
        ready_low_edge = int'(edge_number);
      end
      if (done_low_edge == 0 && test_bist_done === 1'b0) begin
        done_low_edge = int'(edge_number);
      end
      if (done_low_edge != 0 && done_high_edge == 0 && test_bist_done === 1'b1) begin
        done_high_edge = int'(edge_number);
      end
      if (response_edge == 0 && cls_valid === 1'b1 && cls_tag == CLS_RESPONSE) begin
        response_edge = int'(edge_number);
      end
      if (done_high_edge != 0 && ready_high_edge == 0 && tm_ready === 1'b1) begin
        ready_high_edge = int'(edge_number);
      end
      if (response_edge != 0 && ready_high_edge != 0) begin
        break;
      end
      @(negedge clk);
    end
    if (done_high_edge == 0 || response_edge == 0) begin
      fail("command start: no test_bist_done or no response within 6400 cycles");
    end
    wait_quiet();
    expected = {8'h05, 8'h22, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    expect_response(expected, "BIST start command");
    if (test_bist_done !== 1'b1 || test_bist_fail !== 1'b0) begin
      fail("command start: test_bist_done or test_bist_fail wrong after the response");
    end
    $display("BIST sequence, command start: tm_ready low after edge %0d, test_bist_done low after edge %0d and high after edge %0d, response on cls at edge %0d, tm_ready high after edge %0d",
             ready_low_edge, done_low_edge, done_high_edge, response_edge, ready_high_edge);

    packet = {8'h06, 8'h23, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00};
    send_tm(packet, 0, 1'b1);
    wait_quiet();
    expected = {8'h06, 8'h23, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00};
    expect_response(expected, "status word 2 after a command start");

    configure_range(0, 16);
    send_tm(stimulus::ipv4_packet(1000), 4);
    wait_quiet();
  endtask

  // A start pin held high through the whole run is one rising edge, so it
  // must give one run
  task automatic test_bist_pin_held();
    int runs;

    configure_range(0, 4);
    wait_quiet();
    test_bist_start = 1'b1;
    runs            = 0;
    for (int edges = 0; edges < 8000; edges++) begin
      @(negedge clk);
      if (test_bist_done === 1'b1 && !bist_done_previous) begin
        runs++;
      end
    end
    test_bist_start = 1'b0;
    while (bist_active) begin
      @(negedge clk);
    end
    $display("start pin held high for 8000 cycles: %0d runs ended while it was high", runs);
    if (runs != 1) begin
      fail($sformatf("start pin held high for 8000 cycles gave %0d runs, expected 1", runs));
    end
    configure_range(0, 4);
    send_tm(stimulus::ipv4_packet(300), 1);
    wait_quiet();
  endtask

  task automatic test_backpressure();
    int    session;
    byte_q packet;

    for (int i = 0; i < 16; i++) begin
      write_session(i, session_entry(16'h3000 | 16'(i), 9000, 1'b1, 1'b1));
      write_clamp(i, standard_clamp(i));
    end
    wait_quiet();

    // 400GbE MAC, then random patterns with long lows
    for (int phase = 0; phase < 2; phase++) begin
      mtx_mode          = (phase == 0) ? READY_MAC : READY_RANDOM;
      mac_credit        = 0.0;
      check_output_rate = 1'b1;
      for (int i = 0; i < 150; i++) begin
        packet = stimulus::random_downstream(16, session);
        send_tm(packet, session, 1'b0, 0, 0);
      end
      wait_quiet(40000);
      check_output_rate = 1'b0;
      rate_available    = 0;
      rate_sent         = 0;
    end
    mtx_mode = READY_HIGH;
    $display("line rate checked in %0d cycles with mtx_ready high and words due, %0d cycles with mtx_ready high",
             rate_checked_cycles, mtx_ready_high_cycles);
    if (rate_checked_cycles < 1000) begin
      fail("bench error: the line rate check was armed in fewer than 1000 cycles");
    end

    // cls_ready low: lost words are counted
    read_status();
    wait_quiet();
    cls_mode = READY_RANDOM;
    for (int i = 0; i < 150; i++) begin
      send_mrx(stimulus::random_upstream(16), stimulus::random_range(0, 2), 10);
    end
    while (!quiet()) begin
      @(negedge clk);
    end
    cls_mode = READY_HIGH;
    cycles(30);
    if (drop_count == 0) begin
      fail("bench error: no word was presented while cls_ready was low");
    end
    read_status();
    wait_quiet();
  endtask

  // Mid-traffic resets at the minimum length, swept over the cycles of a transfer
  task automatic test_reset();
    int iterations;

    configure_range(0, 16);
    wait_quiet();

    // Counters that the reset must clear, on idle ports and then in mid-traffic
    counters_on_idle_reset();
    count_drops_and_late();
    read_status();
    wait_quiet();

    iterations = 26;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      tm_item   anchor_tm;
      tm_item   first_access;
      mrx_item  anchor_mrx;
      int       offset;
      bit       abandon;
      bit       during_bist;
      byte_q    packet;
      int       session;

      offset      = iteration;
      abandon     = (iteration % 2 == 0);
      during_bist = (seed % 2 == 0) && (iteration == 7 || iteration == 19);
      mtx_mode    = (iteration % 3 == 0) ? READY_HIGH : READY_RANDOM;

      // Traffic on every interface
      for (int i = 0; i < 6; i++) begin
        packet = stimulus::random_downstream(16, session);
        send_tm(packet, session, 1'b0, stimulus::random_range(0, 2), 10);
        send_mrx(stimulus::random_upstream(16), stimulus::random_range(0, 2), 10);
      end
      packet = {};
      for (int i = 0; i < 4; i++) begin
        int index;
        index = stimulus::random_range(0, 15);
        add_command(packet, OP_SESSION_WRITE, 16'(index), standard_session(index));
        add_command(packet, OP_CLAMP_WRITE, 16'(index), {16'd0, standard_clamp(index)});
        add_command(packet, OP_SESSION_READ, 16'(index), 32'd0);
      end
      send_tm(packet, 0, 1'b1);
      packet = stimulus::ipv4_packet(stimulus::random_range(150, 250));
      send_tm(packet, stimulus::random_range(0, 15));
      anchor_tm = tm_queue[$];
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd9000), 120, 8'h02, 16'(stimulus::random32())),
                           stimulus::random_range(0, 15)), 0);
      anchor_mrx = mrx_queue[$];
      for (int i = 0; i < 3; i++) begin
        packet = stimulus::random_downstream(16, session);
        send_tm(packet, session);
        send_mrx(stimulus::random_upstream(16), 0, 0);
      end

      if (during_bist) begin
        wait_quiet();
        test_bist_start = 1'b1;
        @(negedge clk);
        test_bist_start = 1'b0;
        cycles(stimulus::random_range(20, 1500));
      end else if (seed % 2 == 1) begin
        while (anchor_tm.word_edges.size() == 0) begin
          @(negedge clk);
        end
        repeat (offset) @(posedge clk);
      end else begin
        while (mrx_current != anchor_mrx) begin
          @(negedge clk);
        end
        repeat (offset + 1) @(posedge clk);
      end

      // Reset of the minimum length, then an access in the first cycle
      #(period_ns * (0.1 + 0.1 * real'(stimulus::random_range(0, 7))));
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      first_access = null;
      if (abandon) begin
        reset_abandon_tm  = 1'b1;
        reset_abandon_mrx = 1'b1;
        mrx_hold          = 1'b1;
        tm_queue.delete();
        mrx_queue.delete();
        if (during_bist) begin
          configure_range(0, 16);
        end else begin
          packet = {};
          add_command(packet, OP_STATUS_READ, 16'd0, 32'd0);
          add_command(packet, OP_STATUS_READ, 16'd1, 32'd0);
          add_command(packet, OP_SESSION_WRITE, 16'd5, standard_session(5));
          add_command(packet, OP_SESSION_READ, 16'd5, 32'd0);
          send_tm(packet, 0, 1'b1);
        end
        first_access = tm_queue[0];
        #(period_ns * (0.1 + 0.1 * real'(stimulus::random_range(0, 7))));
        rst_n = 1'b1;
        while (reset_high_edges < 3) begin
          @(negedge clk);
        end
        if (during_bist) begin
          send_mrx(stimulus::pppoe_frame(stimulus::ipv4_packet(100), 5), 0);
        end else begin
          send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd9000), 0, 8'h02, 16'(stimulus::random32())), 5), 0);
        end
        mrx_hold = 1'b0;
      end else begin
        #(period_ns * (0.1 + 0.1 * real'(stimulus::random_range(0, 7))));
        rst_n = 1'b1;
        if (during_bist) begin
          while (!monitors_on) begin
            @(negedge clk);
          end
          tm_queue.delete();
          configure_range(0, 16);
        end
      end
      while (!monitors_on) begin
        @(negedge clk);
      end
      if (first_access != null) begin
        if (first_access.word_edges.size() == 0) begin
          fail("configuration packet not accepted at the fifth edge after reset");
        end else if (first_access.word_edges[0] != reset_release_edge) begin
          $display("first access accepted at edge %0d, release edge %0d", first_access.word_edges[0], reset_release_edge);
          fail("configuration packet not accepted in the first cycle after reset");
        end
      end
      wait_quiet(20000);
    end

    // Reset while the fragmenter holds the front, then a packet at the first edge
    mtx_mode = READY_HIGH;
    packet_on_reset();
    read_status();
    wait_quiet();
  endtask

  // Drop and late counters made nonzero
  task automatic count_drops_and_late();
    cls_mode = READY_RANDOM;
    for (int i = 0; i < 20; i++) begin
      send_mrx(stimulus::random_upstream(16), 0, 0);
    end
    wait_quiet();
    cls_mode = READY_HIGH;
    send_mrx_gaps(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, stimulus::common_syn_options(16'd9000), 0, 8'h02, 16'h1234), 3), {0, 3});
    wait_quiet();
    cycles(30);
    if (drop_count == 0 || late_count == 0) begin
      fail($sformatf("bench error: drop count %0d and late count %0d, both must be nonzero before the reset",
                     drop_count, late_count));
    end
  endtask

  // The counters have their reset over their enables. The reset comes while
  // both enables are low (cls_ready high, no upstream frame), so a clock gate
  // that took the enable alone would keep the old counts.
  task automatic counters_on_idle_reset();
    tm_item first_access;

    count_drops_and_late();
    read_status();
    wait_quiet();
    cycles(stimulus::random_range(2, 9));

    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    read_status();
    first_access = tm_queue[0];
    #(period_ns * 0.4);
    rst_n = 1'b1;
    while (!monitors_on) begin
      @(negedge clk);
    end
    if (first_access.word_edges.size() == 0 || first_access.word_edges[0] != reset_release_edge) begin
      fail("status read not accepted in the first cycle after an idle reset");
    end
    wait_quiet();

    if (responses_recorded.size() < 3) begin
      fail("status read after an idle reset: fewer than three responses");
    end else begin
      for (int index = 0; index < 3; index++) begin
        response_seen seen;
        seen = responses_recorded[responses_recorded.size() - 3 + index];
        if (seen.data[0] != OP_STATUS_READ || {seen.data[4], seen.data[5], seen.data[6], seen.data[7]} != 32'd0) begin
          fail($sformatf("status word %0d after an idle reset: response %s, expected zero data", index,
                         hex_bytes(seen.data, 0, 8)));
        end
      end
    end
  endtask

  // Sessions 12 and 13 fragment at MRU 68 and 300, so the fragmenter stalls the
  // front for most cycles of a long packet. The reset is swept over those cycles.
  task automatic packet_on_reset();
    write_session(12, session_entry(16'h600c, 68, 1'b1, 1'b1));
    write_session(13, session_entry(16'h600d, 300, 1'b1, 1'b1));
    wait_quiet();
    for (int round = 0; round < 20; round++) begin
      tm_item long_packet;
      tm_item first_access;
      send_tm(stimulus::ipv4_packet(stimulus::random_range(1800, 3000)), 12 + round % 2);
      long_packet = tm_queue[$];
      send_tm(stimulus::ipv4_packet(600), 13);
      while (long_packet.word_edges.size() < 3 + round) begin
        @(negedge clk);
      end
      repeat (round % 3) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      reset_abandon_tm = 1'b1;
      tm_queue.delete();
      case (round % 4)
        0: send_tm(stimulus::ipv4_packet(stimulus::random_range(200, 700)), 12);
        1: send_tm(stimulus::ipv4_packet(stimulus::random_range(100, 300)), 13);
        2: send_tm(stimulus::ipv4_packet(stimulus::random_range(20, 40)), 13);
        default: send_tm(stimulus::ipv4_packet(stimulus::random_range(301, 1500)), 13);
      endcase
      first_access = tm_queue[0];
      send_tm(stimulus::ipv4_packet(stimulus::random_range(69, 300)), 12);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      while (!monitors_on) begin
        @(negedge clk);
      end
      if (long_packet.word_edges.size() == word_count(long_packet.data.size())) begin
        fail("bench error: the long packet was accepted whole before the reset");
      end
      if (first_access.word_edges.size() == 0 || first_access.word_edges[0] != reset_release_edge) begin
        fail("data packet not accepted in the first cycle after reset");
      end
      wait_quiet(20000);
    end
  endtask

  task automatic test_workload();
    int    count;
    real   down_mpps;
    real   up_mpps;
    int    first;

    configure_range(0, 16);
    wait_quiet();

    count = 1400;
    for (int i = 0; i < count; i++) begin
      send_tm(stimulus::ipv4_packet(51), i % 16);
      send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 5, no_options, 3, (i % 8 == 3) ? 8'h02 : 8'h10, 16'(stimulus::random32())), i % 16), 0);
    end
    while (tm_queue.size() > count - 100) begin
      @(negedge clk);
    end
    measure        = 1'b1;
    count_tm_stall = 1'b1;
    while (tm_queue.size() > 100) begin
      @(negedge clk);
    end
    measure        = 1'b0;
    count_tm_stall = 1'b0;
    wait_quiet();

    if (down_eop_times.size() < 500 || up_eop_times.size() < 500) begin
      fail($sformatf("workload measured only %0d downstream and %0d upstream frames", down_eop_times.size(),
                     up_eop_times.size()));
      return;
    end
    first     = 10;
    down_mpps = 1000.0 * real'(down_eop_times.size() - 1 - first) / (down_eop_times[$] - down_eop_times[first]);
    up_mpps   = 1000.0 * real'(up_eop_times.size() - 1 - first) / (up_eop_times[$] - up_eop_times[first]);
    $display("FIGURE down_mpps %0.1f", down_mpps);
    $display("FIGURE up_mpps %0.1f", up_mpps);
    $display("workload: %0d tm cycles stalled in the window", tm_stall_cycles);
    if (tm_stall_cycles != 0) begin
      fail($sformatf("tm_ready limited a stream of unfragmented packets with mtx_ready high (%0d cycles)",
                     tm_stall_cycles));
    end
  endtask

  // Downstream output rate over packet sizes and MRUs, with mtx_ready held high
  task automatic test_throughput();
    int  mrus[$];
    int  sizes[$];
    real lowest_rate;
    int  lowest_size;
    int  lowest_mru;
    real lowest_ratio;
    int  ratio_size;
    int  ratio_mru;
    int  points;

    // Sizes are frame lengths on tm_*, the IP length plus 14
    mrus  = {68, 124, 576, 1000, 1492, 1500, 9000, 16379};
    sizes = {57, 60, 64, 65, 120, 121, 122, 128, 184, 185, 186, 248, 249, 250, 256, 380, 512, 745, 759, 1000, 1205,
             1500, 1514, 9000};

    // Four sessions per MRU, fragmentation allowed
    foreach (mrus[m]) begin
      for (int k = 0; k < 4; k++) begin
        write_session(4 * m + k, session_entry(16'h6000 | 16'(4 * m + k), mrus[m], 1'b1, 1'b1));
      end
    end
    wait_quiet();

    lowest_rate  = 2.0;
    lowest_ratio = 1.0e9;
    points       = 0;
    foreach (mrus[m]) begin
      foreach (sizes[s]) begin
        logic [31:0] entry;
        byte_q       packet;
        frame_q      expected;
        int          frames_per_packet;
        int          words_per_packet;
        real         wire_ns_per_packet;
        int          sent;
        longint      start;
        longint      window_start;
        longint      window_cycles;
        bit          measuring;
        bit          done;
        bit          boundary;
        longint      frames_out;
        longint      words;
        longint      frames;
        longint      packets;
        longint      input_idle;
        longint      ready_low;
        real         rate;
        real         mpps;
        real         ratio;

        // Output frames of one packet and their time on a 400GbE line
        entry              = session_entry(16'h6000 | 16'(4 * m), mrus[m], 1'b1, 1'b1);
        packet             = stimulus::ipv4_packet(sizes[s] - 14);
        expected           = downstream_packet(packet, entry);
        frames_per_packet  = expected.size();
        words_per_packet   = 0;
        wire_ns_per_packet = 0.0;
        foreach (expected[i]) begin
          words_per_packet   += word_count(expected[i].data.size());
          wire_ns_per_packet += real'(expected[i].data.size() + 20) * 8.0 / 400.0;
        end

        // Warm-up, then a window of whole packets of at least 2,000 cycles
        // The sweep outlasts the bench watchdog, so every point sets its own limit.
        cycle_limit  = cycle + 60000;
        start        = cycle;
        window_start = 0;
        measuring    = 1'b0;
        done         = 1'b0;
        frames_out   = 0;
        words        = 0;
        frames       = 0;
        packets      = 0;
        input_idle   = 0;
        ready_low    = 0;
        send_tm(packet, 4 * m);
        sent = 1;
        while (!done) begin
          while (tm_queue.size() < 2) begin
            send_tm(stimulus::ipv4_packet(sizes[s] - 14), 4 * m + sent % 4);
            sent++;
          end
          @(negedge clk);
          boundary = 1'b0;
          if (mtx_valid && mtx_ready && mtx_eop) begin
            frames_out++;
            boundary = (frames_out % frames_per_packet == 0);
          end
          if (measuring) begin
            words      += longint'(mtx_valid);
            frames     += longint'(mtx_valid && mtx_ready && mtx_eop);
            packets    += longint'(boundary);
            input_idle += longint'(!tm_valid);
            ready_low  += longint'(!mtx_ready);
            if (boundary && cycle - window_start >= 2000) begin
              window_cycles = cycle - window_start;
              done          = 1'b1;
            end
          end else if (boundary && cycle - start >= 400 && frames_out >= 2 * frames_per_packet) begin
            measuring    = 1'b1;
            window_start = cycle;
          end
          if (cycle - start > 40000) begin
            fail($sformatf("throughput size=%0d mru=%0d: no window of whole packets within 40000 cycles",
                           sizes[s], mrus[m]));
            return;
          end
        end
        wait_quiet();

        // Window checks
        if (input_idle != 0 || ready_low != 0) begin
          fail($sformatf("bench error: throughput window with tm_valid low in %0d and mtx_ready low in %0d cycles",
                         input_idle, ready_low));
        end
        if (words != packets * words_per_packet || frames != packets * frames_per_packet) begin
          fail($sformatf("bench error: throughput window of %0d packets holds %0d words and %0d frames, expected %0d and %0d",
                         packets, words, frames, packets * words_per_packet, packets * frames_per_packet));
        end

        // Rates against 400GbE
        rate  = real'(words) / real'(window_cycles);
        mpps  = 1000.0 * real'(frames) / (real'(window_cycles) * period_ns);
        ratio = real'(packets) * wire_ns_per_packet / (real'(window_cycles) * period_ns);
        $display("FIGURE throughput size=%0d mru=%0d words_per_cycle=%0.3f mpps=%0.1f ratio_400g=%0.3f ip_length=%0d frames_per_packet=%0d words_per_packet=%0d window=%0d",
                 sizes[s], mrus[m], rate, mpps, ratio, sizes[s] - 14, frames_per_packet, words_per_packet,
                 window_cycles);
        points++;
        if (rate < lowest_rate) begin
          lowest_rate = rate;
          lowest_size = sizes[s];
          lowest_mru  = mrus[m];
        end
        if (ratio < lowest_ratio) begin
          lowest_ratio = ratio;
          ratio_size   = sizes[s];
          ratio_mru    = mrus[m];
        end
        if (ratio < 1.0) begin
          fail($sformatf("throughput size=%0d mru=%0d: %0.1f frames per us is below the 400GbE frame rate of its frames (ratio %0.3f)",
                         sizes[s], mrus[m], mpps, ratio));
        end
      end
    end
    cycle_limit = cycle + 60000;

    $display("FIGURE throughput_min words_per_cycle=%0.3f at size=%0d mru=%0d", lowest_rate, lowest_size, lowest_mru);
    $display("FIGURE throughput_min_ratio_400g ratio=%0.3f at size=%0d mru=%0d", lowest_ratio, ratio_size, ratio_mru);
    if (points != mrus.size() * sizes.size()) begin
      fail($sformatf("throughput measured %0d of %0d points", points, mrus.size() * sizes.size()));
    end
  endtask

  // ===========================================================================
  // Top MRU, long idle gaps, short frames and the mbist mode
  // ===========================================================================
  // IPv4 fragmentation at MRUs of 16,379 to 16,383, total lengths up to 65,535
  // and fragment offsets up to 8,190
  task automatic test_fragment_top_mru();
    int mrus[$];

    mrus = {16379, 16380, 16381, 16382, 16383};
    foreach (mrus[i]) begin
      write_session(40 + i, session_entry(16'h5140 | 16'(i), mrus[i], 1'b1, 1'b1));
    end
    wait_quiet();

    foreach (mrus[i]) begin
      int size;
      size = ((mrus[i] - 20) / 8) * 8;
      send_tm(stimulus::ipv4_packet(mrus[i]), 40 + i);
      send_tm(stimulus::ipv4_packet(mrus[i] + 1), 40 + i);
      send_tm(stimulus::ipv4_packet(16381), 40 + i);
      send_tm(stimulus::ipv4_packet(2 * size + 21), 40 + i);
      send_tm(stimulus::ipv4_packet(65535), 40 + i);
      send_tm(stimulus::ipv4_packet(16395, 5, 1'b0, 1'b0, 6145), 40 + i);
      send_tm(stimulus::ipv4_packet(17535, 5, 1'b0, 1'b1, 6000), 40 + i);
      wait_quiet();
    end
  endtask

  // Idle cycles inside decapsulated frames beyond the reach of the fixed latency
  task automatic test_long_gap();
    byte_q  frame_bytes;
    byte_q  options;
    int     gaps[$];
    int     idle[$];
    longint waits_before;
    int     waits_expected;

    configure_range(0, 16);
    wait_quiet();

    // 72-byte frame: the only output word carries the last 8 bytes of word 1
    waits_before   = waited_words_checked;
    waits_expected = 0;
    idle           = {11, 12, 13, 14, 15, 16, 20, 100};
    foreach (idle[i]) begin
      frame_bytes = stimulus::pppoe_frame(stimulus::ipv4_packet(50), i);
      gaps        = {0, idle[i]};
      send_mrx_gaps(frame_bytes, gaps);
      wait_quiet();
      send_mrx_gaps(frame_bytes, gaps);
      send_mrx(stimulus::pppoe_frame(stimulus::ipv4_packet(stimulus::random_range(20, 200)), i), 0);
      send_mrx(stimulus::pppoe_frame(slice(stimulus::ipv4_packet(100), 0, 62), i), 0);
      gaps = {0, idle[i]};
      send_mrx_gaps(stimulus::pppoe_frame(slice(stimulus::ipv4_packet(100), 0, 62), i), gaps);
      if (idle[i] + 1 > UPSTREAM_IN_TIME) begin
        waits_expected += 3;
      end
    end

    // 322-byte frame: output words 1, 3 and 4 wait, word 4 for the dropped last word
    gaps = {0, 0, 20, 0, 100, 12};
    send_mrx_gaps(stimulus::pppoe_frame(stimulus::ipv4_packet(300), 9), gaps);
    waits_expected += 3;
    wait_quiet();
    if (waited_words_checked - waits_before != longint'(waits_expected)) begin
      fail($sformatf("%0d cls words waited for a late mrx word, expected %0d", waited_words_checked - waits_before,
                     waits_expected));
    end

    // 256-byte frames, 12 to 16 idle cycles before later words
    for (int word = 1; word < 4; word++) begin
      for (int count = 12; count <= 16; count++) begin
        gaps       = {0, 0, 0, 0};
        gaps[word] = count;
        send_mrx_gaps(stimulus::pppoe_frame(stimulus::ipv4_packet(234), count), gaps);
        send_mrx_gaps(stimulus::pppoe_frame(stimulus::ipv6_packet(194), count), gaps);
      end
    end
    for (int count = 12; count <= 16; count++) begin
      gaps = {0, count, count, count};
      send_mrx_gaps(stimulus::pppoe_frame(stimulus::ipv4_packet(234), 5), gaps);
      gaps = {0, count, 0, 40};
      send_mrx_gaps(stimulus::pppoe_frame(stimulus::ipv4_packet(234), 6), gaps);
    end
    wait_quiet();

    // SYNs: a gap before word 3 leaves the clamp in force, one before word 1 or 2 makes the SYN late
    options = stimulus::common_syn_options(16'd9000);
    for (int count = 12; count <= 16; count += 2) begin
      frame_bytes = stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, options, 174, 8'h02, 16'(stimulus::random32())), 7);
      gaps        = {0, 0, 0, count};
      send_mrx_gaps(frame_bytes, gaps);
      gaps = {0, 0, count, 0};
      send_mrx_gaps(frame_bytes, gaps);
    end
    frame_bytes = stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 10, options, 20, 8'h02, 16'h5a5a), 8);
    gaps        = {0, 13};
    send_mrx_gaps(frame_bytes, gaps);

    // Frames left unchanged keep the fixed latency on every word
    gaps = {0, 20, 0, 30};
    send_mrx_gaps(stimulus::other_packet(16'h0800, 250), gaps);
    send_mrx_gaps(stimulus::other_packet(16'h8863, 250), gaps);
    wait_quiet();
    read_status();
    wait_quiet();

    // Random frames with long and short gaps, and responses in between. Status
    // reads would race the late counter here, so session reads are used.
    for (int i = 0; i < 80; i++) begin
      frame_bytes = stimulus::random_upstream(16);
      gaps        = {stimulus::random_range(0, 3)};
      for (int word = 1; word < word_count(frame_bytes.size()); word++) begin
        case (stimulus::random_range(0, 5))
          0:       gaps.push_back(stimulus::random_range(12, 40));
          1:       gaps.push_back(stimulus::random_range(1, 11));
          default: gaps.push_back(0);
        endcase
      end
      send_mrx_gaps(frame_bytes, gaps);
      if (i % 20 == 10) begin
        byte_q packet;
        add_command(packet, OP_SESSION_READ, 16'(i % 16), 32'd0);
        send_tm(packet, 0, 1'b1);
      end
    end
    wait_quiet(40000);
    read_status();
    wait_quiet();
  endtask

  // Packets shorter than 14 bytes have no Ethertype. The don't-care lanes of
  // their one word hold the rest of a packet that the engine would change.
  task automatic test_short_frames();
    byte_q       fill;
    logic [15:0] ethertypes[$];

    configure_range(0, 16);
    write_session(16, session_entry(16'h7016, 1500, 1'b0, 1'b1));
    wait_quiet();

    // Downstream: tag 3, or tag 4 on an invalid entry
    ethertypes = {16'h0800, 16'h86dd, 16'h8864, 16'h8863, 16'h0806};
    for (int length = 1; length <= 14; length++) begin
      foreach (ethertypes[i]) begin
        case (ethertypes[i])
          16'h0800: fill = stimulus::ipv4_packet(40);
          16'h86dd: fill = stimulus::ipv6_packet(8);
          default:  fill = stimulus::other_packet(ethertypes[i], 60);
        endcase
        send_tm(slice(fill, 0, length), length % 16);
        tm_queue[$].fill = fill;
      end
      send_tm(slice(fill, 0, length), 16);
      tm_queue[$].fill = fill;
    end
    wait_quiet();

    // Upstream: tag 4 below 14 bytes, then tags 3 and 2 up to 21 bytes
    for (int length = 1; length <= 22; length++) begin
      fill = stimulus::pppoe_frame(stimulus::ipv4_packet(40), length % 16);
      send_mrx(slice(fill, 0, length), 0);
      mrx_queue[$].fill = fill;
      fill = stimulus::pppoe_frame(stimulus::ipv6_packet(8), length % 16);
      send_mrx(slice(fill, 0, length), 1);
      mrx_queue[$].fill = fill;
      fill = stimulus::other_packet(16'h8863, 60);
      send_mrx(slice(fill, 0, length), 0);
      mrx_queue[$].fill = fill;
      fill = stimulus::other_packet(16'h0800, 60);
      send_mrx(slice(fill, 0, length), 2);
      mrx_queue[$].fill = fill;
    end
    wait_quiet();
  endtask

  // Traffic and configuration in the mbist mode, then upstream frames through
  // a pin-started run in it
  task automatic test_mbist_traffic();
    byte_q  syn;
    byte_q  udp;
    byte_q  packet;
    byte_q  options;
    int     session;
    int     gaps[$];
    longint frames_before;
    int     cycles_max_before;

    test_mode    = 1'b1;
    test_scan_en = 1'b0;
    cycles(2);
    configure_range(0, 16);
    write_clamp(16'h010, 16'h8218);
    write_clamp(16'h011, 16'h83e8);
    wait_quiet();

    // SYN of ID 0x0010 clamped in its second output word, next to UDP frames of ID 0x0011
    syn     = stimulus::second_word_syn(16'h0010);
    udp     = stimulus::pppoe_frame(stimulus::ipv4_packet(80), 16'h011);
    udp[16] = 8'h00;
    send_mrx(udp, 0);
    gaps = {20, 0, 0};
    send_mrx_gaps(syn, gaps);
    send_mrx(udp, 30);
    gaps = {30, 0, 0};
    send_mrx_gaps(syn, gaps);
    send_mrx(udp, 30);
    wait_quiet();

    // Clamped SYNs of one to three words, random traffic both ways
    for (int ihl = 5; ihl <= 15; ihl += 5) begin
      for (int position = 0; position <= 20; position += 4) begin
        options = stimulus::mss_options(24, position, 16'd9000);
        send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(ihl, 11, options, stimulus::random_range(0, 100), 8'h02,
                                                                16'(stimulus::random32())), stimulus::random_range(0, 15)),
                 stimulus::random_range(0, 2));
      end
    end
    for (int i = 0; i < 60; i++) begin
      packet = stimulus::random_downstream(16, session);
      send_tm(packet, session, 1'b0, stimulus::random_range(0, 2), 10);
      send_mrx(stimulus::random_upstream(16), stimulus::random_range(0, 4), 15);
    end
    read_status();
    wait_quiet();

    // Pin start: 222-byte decapsulated frames (four words in) and others get tag 5 on every word
    frames_before     = bist_frames_checked;
    cycles_max_before = mbist_cycles_max;
    test_bist_start = 1'b1;
    @(negedge clk);
    test_bist_start = 1'b0;
    cycles(12);
    for (int i = 0; i < 40; i++) begin
      send_mrx(stimulus::pppoe_frame(stimulus::ipv4_packet(208), i % 16), stimulus::random_range(2, 20));
      send_mrx(stimulus::random_upstream(16), stimulus::random_range(2, 20), 15);
    end
    while (bist_active) begin
      @(negedge clk);
    end
    wait_quiet();
    if (bist_frames_checked - frames_before < 60) begin
      fail($sformatf("bench error: %0d upstream frames inside the run in the mbist mode, expected 60 or more",
                     bist_frames_checked - frames_before));
    end

    // The sign-off bench takes the BIST duration figure from the first run
    // that prints it, which must stay the bist_command run
    mbist_cycles_max = cycles_max_before;

    configure_range(0, 16);
    wait_quiet();
    for (int i = 0; i < 20; i++) begin
      packet = stimulus::random_downstream(16, session);
      send_tm(packet, session, 1'b0, 0, 10);
      send_mrx(stimulus::random_upstream(16), stimulus::random_range(0, 4), 15);
    end
    wait_quiet();
    test_mode = 1'b0;
  endtask

  // Pin start in the mbist mode while the MAC holds a word of an open frame.
  // The held word and the closing word leave when the MAC takes them, and the
  // run does not wait for that.
  task automatic test_bist_pin_stall();
    int stalls[3];

    stalls       = '{100, 3000, 8000};
    test_mode    = 1'b1;
    test_scan_en = 1'b0;
    cycles(2);
    foreach (stalls[round]) begin
      longint taken;
      longint start_edge;
      longint frames_before;
      int     cut_before;
      int     syn_count;

      configure_range(0, 16);
      wait_quiet();
      taken          = mtx_words_taken;
      cut_before     = bist_cut_words;
      frames_before  = bist_frames_checked;
      mtx_take_limit = taken + 5;
      send_tm(stimulus::ipv4_packet(1400), 2);
      syn_count = ((stalls[round] > 3000) ? stalls[round] : 3000) / 40 + 20;
      for (int i = 0; i < syn_count; i++) begin
        send_mrx(stimulus::pppoe_frame(stimulus::tcp_ipv4_frame(5, 5, no_options, 0, 8'h02, 16'(stimulus::random32())), i % 16),
                 39);
      end

      // Five words taken, then the start 3 cycles later
      while (mtx_words_taken < taken + 5) begin
        @(negedge clk);
      end
      cycles(2);
      test_bist_start = 1'b1;
      @(negedge clk);
      test_bist_start = 1'b0;
      start_edge      = bist_start_edge;
      if (!bist_active || start_edge != cycle) begin
        fail("bench error: the pin start was not seen at its edge");
      end
      if (mtx_valid !== 1'b1) begin
        fail("no mtx word waiting on the stalled MAC at the pin start");
      end
      mtx_hold_strict = 1'b1;

      while (cycle < start_edge + longint'(stalls[round])) begin
        if (bist_active && cycle > start_edge + 6000) begin
          fail($sformatf("test_bist_done not high 6000 cycles after a pin start, mtx_ready low for %0d cycles",
                         stalls[round]));
          break;
        end
        @(negedge clk);
      end
      mtx_take_limit = -1;

      // The held word, then the closing word
      for (int wait_cycles = 0; bist_cut_words == cut_before; wait_cycles++) begin
        if (wait_cycles == 40) begin
          fail("no closing word with tag 7 within 40 cycles of mtx_ready going high");
          break;
        end
        @(negedge clk);
      end
      mtx_hold_strict = 1'b0;
      if (cut_frame_words != 6) begin
        fail($sformatf("cut mtx frame of %0d words before its closing word, expected the 5 taken and the held one",
                       cut_frame_words));
      end

      while (bist_active) begin
        if (cycle > start_edge + 6000) begin
          fail($sformatf("test_bist_done not high 6000 cycles after a pin start, mtx_ready low for %0d cycles",
                         stalls[round]));
          break;
        end
        @(negedge clk);
      end
      if (!bist_active) begin
        $display("pin start with mtx_ready low for %0d cycles: test_bist_done after %0d cycles", stalls[round],
                 mbist_cycles_last);
      end
      wait_quiet();
      if (bist_frames_checked - frames_before < 50) begin
        fail($sformatf("bench error: %0d SYN frames inside the run, expected 50 or more", bist_frames_checked - frames_before));
      end

      configure_range(0, 16);
      send_tm(stimulus::ipv4_packet(300), 2);
      wait_quiet();
    end
    test_mode = 1'b0;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 1;
    end
    stimulus::random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(stimulus::random32());
    // The command BIST test holds about fifty memory BIST runs
    cycle_limit = (test_name == "bist_command") ? 240000 : 120000;

    // Every bench variable is set here, because gate-level runs start them random
    cycle                 = 0;
    error_count           = 0;
    first_error           = "";
    finished              = 1'b0;
    reset_low_edges       = 0;
    reset_last_low        = 0;
    reset_high_edges      = 0;
    monitors_on           = 1'b0;
    reset_release_edge    = 0;
    tm_ready_late         = 1'b0;
    reset_abandon_tm      = 1'b0;
    reset_abandon_mrx     = 1'b0;
    tm_current            = null;
    tm_word               = 0;
    tm_gap                = 0;
    tm_cut_window         = 1'b0;
    mrx_current           = null;
    mrx_word              = 0;
    mrx_gap               = 0;
    mrx_hold              = 1'b0;
    mrx_record            = null;
    up_open               = 1'b0;
    mtx_open              = null;
    down_epoch            = 0;
    down_frames_checked   = 0;
    mtx_valid_previous    = 1'b0;
    mtx_ready_previous    = 1'b0;
    mtx_data_previous     = '0;
    mtx_side_previous     = '0;
    mtx_words_taken       = 0;
    mtx_take_limit        = -1;
    mtx_hold_strict       = 1'b0;
    cut_frame_words       = 0;
    sequence_counter      = 0;
    responses_checked     = 0;
    bist_active           = 1'b0;
    bist_pin_previous     = 1'b1;
    bist_start_edge       = 0;
    bist_pin_flush        = 1'b0;
    bist_close_pending    = 1'b0;
    bist_cut_words        = 0;
    mbist_cycles_last     = 0;
    bist_done_previous    = 1'b0;
    bist_status_word      = 32'd0;
    bist_busy_pending     = 0;
    bist_command_busy     = 1'b0;
    bist_race_armed       = 1'b0;
    bist_race_outcomes    = '{0, 0, 0};
    drop_count            = 32'd0;
    late_count            = 32'd0;
    up_frames_checked     = 0;
    waited_words_checked  = 0;
    bist_frames_checked   = 0;
    tcp_frames            = 0;
    measure               = 1'b0;
    count_tm_stall        = 1'b0;
    tm_stall_cycles       = 0;
    mac_credit            = 0.0;
    mtx_run               = 0;
    mtx_run_level         = 1'b0;
    cls_run               = 0;
    mtx_ready_high_cycles = 0;
    check_output_rate     = 1'b0;
    rate_available        = 0;
    rate_sent             = 0;
    rate_checked_cycles   = 0;

    tables           = new();
    tables.forget();
    mbist_cycles_max = -1;
    latency_max      = -1;
    mtx_mode         = READY_HIGH;
    cls_mode         = READY_HIGH;
    mtx_ready        = 1'b1;
    cls_ready        = 1'b1;
    tm_valid         = 1'b0;
    tm_sop           = 1'b0;
    tm_eop           = 1'b0;
    tm_empty         = 6'd0;
    tm_data          = '0;
    tm_session       = 12'd0;
    tm_config        = 1'b0;
    mrx_valid        = 1'b0;
    mrx_sop          = 1'b0;
    mrx_eop          = 1'b0;
    mrx_empty        = 6'd0;
    mrx_data         = '0;
    test_mode        = 1'b0;
    test_scan_en     = 1'b0;
    test_scan_in     = 16'd0;
    test_bist_start  = 1'b0;
    rst_n            = 1'b0;

    model_self_test();
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    while (!monitors_on) begin
      @(negedge clk);
    end

    // The sign-off bench takes at most twelve runs, so the later tests also
    // run at the end of a run on the same subject
    case (test_name)
      "downstream": begin
        test_downstream();
        test_short_frames();
      end
      "fragment": begin
        test_fragment();
        test_fragment_top_mru();
      end
      "upstream": begin
        test_upstream();
        test_long_gap();
      end
      "clamp": begin
        test_clamp();
        test_mbist_traffic();
      end
      "config":       test_config();
      "bist_command": test_bist_command();
      "bist_pin": begin
        test_bist_pin();
        test_bist_sequence();
        test_bist_pin_held();
        test_bist_pin_stall();
      end
      "bist_sequence":    test_bist_sequence();
      "bist_pin_held":    test_bist_pin_held();
      "bist_pin_stall":   test_bist_pin_stall();
      "mbist_traffic":    test_mbist_traffic();
      "long_gap":         test_long_gap();
      "short_frames":     test_short_frames();
      "fragment_top_mru": test_fragment_top_mru();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "random":       test_random();
      "workload":     test_workload();
      "throughput":   test_throughput();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain, then nothing more may arrive
    wait_quiet();
    cycles(40);
    if (!quiet() || down_seen_queue.size() != 0 || response_seen_queue.size() != 0) begin
      fail("output after the end of the traffic");
    end
    $display("checked: %0d mtx frames, %0d cls frames (%0d words that waited), %0d responses, %0d cycles",
             down_frames_checked, up_frames_checked, waited_words_checked, responses_checked, cycle);
    if (latency_max >= 0) begin
      $display("FIGURE up_latency_cycles %0d", latency_max);
    end
    if (mbist_cycles_max >= 0) begin
      $display("FIGURE mbist_cycles %0d", mbist_cycles_max);
    end
    if (error_count > 0) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
