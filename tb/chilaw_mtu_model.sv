// =============================================================================
// chilaw_mtu_model.sv  Reference model of the MTU engine
// =============================================================================

// The no_inline_task pragmas and the model classes keep one compiled copy of
// each function instead of one per call site, which keeps the build short.

package chilaw_mtu_model;

  typedef logic [7:0] byte_q[$];

  // ---------------------------------------------------------------------------
  // Constants of the interface specification
  // ---------------------------------------------------------------------------
  localparam int          OPTION_WINDOW     = 24;
  localparam int          MRU_MINIMUM       = 68;
  localparam int          UPSTREAM_LATENCY  = 16;
  // An upstream output word that carries bytes of the next input word leaves
  // at the later of UPSTREAM_LATENCY after its own word and UPSTREAM_RESUME
  // after the next word, so it keeps the fixed latency when the next word
  // arrives at most UPSTREAM_IN_TIME cycles later
  localparam int          UPSTREAM_RESUME   = 4;
  localparam int          UPSTREAM_IN_TIME  = UPSTREAM_LATENCY - UPSTREAM_RESUME;

  localparam logic [15:0] ETHERTYPE_IPV4    = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6    = 16'h86dd;
  localparam logic [15:0] ETHERTYPE_PPPOE_D = 16'h8863;
  localparam logic [15:0] ETHERTYPE_PPPOE_S = 16'h8864;
  localparam logic [15:0] PPP_IPV4          = 16'h0021;
  localparam logic [15:0] PPP_IPV6          = 16'h0057;

  localparam logic [2:0]  MTX_NORMAL        = 3'd0;
  localparam logic [2:0]  MTX_NO_FRAGMENT   = 3'd1;
  localparam logic [2:0]  MTX_IPV6_LARGE    = 3'd2;
  localparam logic [2:0]  MTX_NOT_IP        = 3'd3;
  localparam logic [2:0]  MTX_INVALID       = 3'd4;
  localparam logic [2:0]  MTX_MALFORMED     = 3'd5;
  localparam logic [2:0]  MTX_CUT           = 3'd7;

  localparam logic [2:0]  CLS_NORMAL        = 3'd0;
  localparam logic [2:0]  CLS_SYN_EXCEPTION = 3'd1;
  localparam logic [2:0]  CLS_DISCOVERY     = 3'd2;
  localparam logic [2:0]  CLS_SESSION_OTHER = 3'd3;
  localparam logic [2:0]  CLS_NOT_PPPOE     = 3'd4;
  localparam logic [2:0]  CLS_BIST          = 3'd5;
  localparam logic [2:0]  CLS_RESPONSE      = 3'd6;

  localparam logic [7:0]  OP_NOP            = 8'h00;
  localparam logic [7:0]  OP_SESSION_READ   = 8'h01;
  localparam logic [7:0]  OP_SESSION_WRITE  = 8'h02;
  localparam logic [7:0]  OP_CLAMP_READ     = 8'h03;
  localparam logic [7:0]  OP_CLAMP_WRITE    = 8'h04;
  localparam logic [7:0]  OP_BIST_START     = 8'h05;
  localparam logic [7:0]  OP_STATUS_READ    = 8'h06;

  localparam logic [7:0]  STATUS_DONE       = 8'd0;
  localparam logic [7:0]  STATUS_REFUSED    = 8'd1;
  localparam logic [7:0]  STATUS_BUSY       = 8'd2;
  localparam logic [7:0]  STATUS_UNKNOWN    = 8'd3;

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  class frame;
    byte_q      data;
    logic [2:0] tag;

    function new(byte_q data = {}, logic [2:0] tag = 3'd0);
      this.data = data;
      this.tag  = tag;
    endfunction
  endclass

  typedef frame frame_q[$];

  function automatic frame make_frame(byte_q data, logic [2:0] tag);
    frame result;
    result = new(data, tag);
    return result;
  endfunction

  function automatic byte_q slice(byte_q data, int first, int count);
    /*verilator no_inline_task*/
    byte_q result;
    for (int i = first; i < first + count && i < data.size(); i++) begin
      result.push_back(data[i]);
    end
    return result;
  endfunction

  function automatic void append(ref byte_q target, input byte_q source);
    /*verilator no_inline_task*/
    foreach (source[i]) begin
      target.push_back(source[i]);
    end
  endfunction

  function automatic logic [15:0] get16(byte_q data, int position);
    /*verilator no_inline_task*/
    if (position + 1 >= data.size()) begin
      return 16'h0000;
    end
    return {data[position], data[position + 1]};
  endfunction

  function automatic void put16(ref byte_q data, input int position, input logic [15:0] value);
    /*verilator no_inline_task*/
    data[position]     = value[15:8];
    data[position + 1] = value[7:0];
  endfunction

  // ---------------------------------------------------------------------------
  // One's complement arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    /*verilator no_inline_task*/
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // Checksum field (bytes 10 and 11 of an IPv4 header) must be zero in data
  function automatic logic [15:0] header_checksum(byte_q data, int first, int count);
    /*verilator no_inline_task*/
    logic [15:0] sum;
    sum = 16'h0000;
    for (int i = 0; i < count; i += 2) begin
      sum = ones_add(sum, {data[first + i], data[first + i + 1]});
    end
    return ~sum;
  endfunction

  // RFC 1624 equation 3: HC' = ~(~HC + ~m + m')
  function automatic logic [15:0] checksum_update(logic [15:0] checksum, logic [15:0] old_value,
                                                  logic [15:0] new_value);
    /*verilator no_inline_task*/
    logic [15:0] sum;
    sum = ones_add(~checksum, ~old_value);
    sum = ones_add(sum, new_value);
    return ~sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Table entries
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] session_entry(logic [15:0] session_id, int mru, bit valid, bit frag_en);
    /*verilator no_inline_task*/
    logic [13:0] mru_field;
    mru_field = 14'(mru);
    return {session_id, mru_field, valid, frag_en};
  endfunction

  function automatic logic [15:0] clamp_entry(bit clamp_en, int mss);
    /*verilator no_inline_task*/
    logic [14:0] mss_field;
    mss_field = 15'(mss);
    return {clamp_en, mss_field};
  endfunction

  // ---------------------------------------------------------------------------
  // Downstream: classification, encapsulation and fragmentation
  // ---------------------------------------------------------------------------
  function automatic byte_q encapsulate(byte_q packet, logic [15:0] session_id, logic [15:0] pppoe_length,
                                        logic [15:0] protocol, int payload_first, int payload_count);
    /*verilator no_inline_task*/
    byte_q result;
    result = slice(packet, 0, 12);
    result.push_back(8'h88);
    result.push_back(8'h64);
    result.push_back(8'h11);
    result.push_back(8'h00);
    result.push_back(session_id[15:8]);
    result.push_back(session_id[7:0]);
    result.push_back(pppoe_length[15:8]);
    result.push_back(pppoe_length[7:0]);
    result.push_back(protocol[15:8]);
    result.push_back(protocol[7:0]);
    append(result, slice(packet, payload_first, payload_count));
    return result;
  endfunction

  class downstream_model;
    static function frame_q run(byte_q packet, logic [31:0] entry);
      frame_q      frames;
      logic [15:0] session_id;
      int          mru;
      bit          valid;
      bit          frag_en;
      logic [15:0] ethertype;
      bit          ipv4;
      int          ip_length;
      int          ihl;
      int          length;

      session_id = entry[31:16];
      mru        = int'(entry[15:2]);
      valid      = entry[1];
      frag_en    = entry[0];
      length     = packet.size();
      ethertype  = get16(packet, 12);

      // Rules 1 and 2
      if (!valid) begin
        frames.push_back(make_frame(packet, MTX_INVALID));
        return frames;
      end
      if (length < 14 || (ethertype != ETHERTYPE_IPV4 && ethertype != ETHERTYPE_IPV6)) begin
        frames.push_back(make_frame(packet, MTX_NOT_IP));
        return frames;
      end

      // Rule 3
      ipv4 = (ethertype == ETHERTYPE_IPV4);
      if (ipv4) begin
        if (length < 34 || packet[14][7:4] != 4'd4 || packet[14][3:0] < 4'd5) begin
          frames.push_back(make_frame(packet, MTX_MALFORMED));
          return frames;
        end
        ihl       = int'(packet[14][3:0]);
        ip_length = int'(get16(packet, 16));
      end else begin
        if (length < 54 || packet[14][7:4] != 4'd6) begin
          frames.push_back(make_frame(packet, MTX_MALFORMED));
          return frames;
        end
        ihl       = 0;
        ip_length = int'(get16(packet, 18)) + 40;
      end

      // Rule 4
      if (ip_length <= mru) begin
        logic [15:0] pppoe_length;
        // IPv4 total length plus 2, or IPv6 payload length plus 42
        pppoe_length = 16'(ip_length + 2);
        frames.push_back(make_frame(encapsulate(packet, session_id, pppoe_length, ipv4 ? PPP_IPV4 : PPP_IPV6,
                                         14, length - 14), MTX_NORMAL));
        return frames;
      end

      // Rules 5 and 6
      if (!ipv4) begin
        frames.push_back(make_frame(packet, MTX_IPV6_LARGE));
        return frames;
      end
      if (packet[20][6] || ihl > 5 || !frag_en || mru < MRU_MINIMUM) begin
        frames.push_back(make_frame(packet, MTX_NO_FRAGMENT));
        return frames;
      end

      // Rule 7
      begin
        int          payload_total;
        int          fragment_size;
        bit          original_mf;
        int          original_offset;
        logic [7:0]  reserved_bit;

        payload_total   = ip_length - 20;
        fragment_size   = ((mru - 20) / 8) * 8;
        original_mf     = packet[20][5];
        original_offset = int'({packet[20][4:0], packet[21]});
        reserved_bit    = packet[20] & 8'h80;

        for (int position = 0; position < payload_total; position += fragment_size) begin
          int          count;
          bit          last;
          byte_q       header;
          byte_q       result;
          logic [12:0] offset;
          logic [15:0] checksum;

          count  = (payload_total - position < fragment_size) ? payload_total - position : fragment_size;
          last   = (position + count >= payload_total);
          header = slice(packet, 14, 20);
          offset = 13'(original_offset + position / 8);
          put16(header, 2, 16'(20 + count));
          header[6] = reserved_bit | {2'b00, (last ? original_mf : 1'b1), offset[12:8]};
          header[7] = offset[7:0];
          put16(header, 10, 16'h0000);
          checksum = header_checksum(header, 0, 20);
          put16(header, 10, checksum);

          result = slice(packet, 0, 14);
          append(result, header);
          append(result, slice(packet, 34 + position, count));
          frames.push_back(make_frame(encapsulate(result, session_id, 16'(20 + count + 2), PPP_IPV4, 14,
                                           result.size() - 14), MTX_NORMAL));
        end
      end
      return frames;
    endfunction
  endclass

  function automatic frame_q downstream_packet(byte_q packet, logic [31:0] entry);
    return downstream_model::run(packet, entry);
  endfunction

  // ---------------------------------------------------------------------------
  // Upstream: decapsulation, option walk and MSS clamp
  // ---------------------------------------------------------------------------
  class upstream_result;
    frame        out;
    bit          decapsulated;
    bit          tcp;            // candidate with a TCP header position
    int          tcp_start;      // in bytes of the decapsulated frame
    int          tcp_header_end; // last byte of the TCP header, options included
    bit          syn;
    bit          late;           // SYN passed unclamped because of idle cycles
    bit          mss_found;      // result depends on the clamp entry
    int          mss_position;   // first byte of the MSS value
    bit          clamped;
  endclass

  function automatic bit ipv6_extension(logic [7:0] next_header);
    /*verilator no_inline_task*/
    case (next_header)
      8'd0, 8'd43, 8'd44, 8'd50, 8'd51, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // bist_running: frame passed while memory BIST ran. late: more than one idle cycle among the first
  // three words of the frame.
  class upstream_model;
    static function upstream_result run(byte_q data, logic [15:0] clamp, bit bist_running, bit late);
      upstream_result result;
      logic [15:0]    ethertype;
      logic [15:0]    protocol;
      byte_q          out;
      int             length;
      bit             ipv4;
      int             tcp_start;

      result     = new();
      result.out = new(data, CLS_NOT_PPPOE);
      length     = data.size();
      ethertype  = get16(data, 12);
      protocol   = get16(data, 20);

      if (ethertype == ETHERTYPE_PPPOE_D) begin
        result.out.tag = CLS_DISCOVERY;
        return result;
      end
      if (ethertype != ETHERTYPE_PPPOE_S) begin
        return result;
      end
      if (length < 22 || data[14] != 8'h11 || data[15] != 8'h00 || (protocol != PPP_IPV4 && protocol != PPP_IPV6)) begin
        result.out.tag = CLS_SESSION_OTHER;
        return result;
      end

      // Decapsulation
      ipv4 = (protocol == PPP_IPV4);
      out  = slice(data, 0, 12);
      out.push_back(ipv4 ? 8'h08 : 8'h86);
      out.push_back(ipv4 ? 8'h00 : 8'hdd);
      append(out, slice(data, 22, length - 22));
      length              = out.size();
      result.out          = new(out, CLS_NORMAL);
      result.decapsulated = 1'b1;
      if (bist_running) begin
        result.out.tag = CLS_BIST;
        return result;
      end

      // Candidates
      if (ipv4) begin
        if (length < 24 || out[23] != 8'd6 || {out[20][4:0], out[21]} != 13'd0) begin
          return result;
        end
        tcp_start = 14 + 4 * int'(out[14][3:0]);
      end else begin
        if (length < 21) begin
          return result;
        end
        if (ipv6_extension(out[20])) begin
          result.out.tag = CLS_SYN_EXCEPTION;
          return result;
        end
        if (out[20] != 8'd6) begin
          return result;
        end
        tcp_start = 54;
      end
      result.tcp       = 1'b1;
      result.tcp_start = tcp_start;
      if (tcp_start + 12 < length && out[tcp_start + 12][7:4] > 4'd5) begin
        result.tcp_header_end = tcp_start + 4 * int'(out[tcp_start + 12][7:4]) - 1;
      end else begin
        result.tcp_header_end = tcp_start + 19;
      end

      // SYN check
      if (tcp_start + 13 >= length || !out[tcp_start + 13][1]) begin
        return result;
      end
      result.syn = 1'b1;
      if (late) begin
        result.late = 1'b1;
        return result;
      end
      if (length < tcp_start + 20 || out[tcp_start + 12][7:4] < 4'd5) begin
        result.out.tag = CLS_SYN_EXCEPTION;
        return result;
      end

      // Option walk
      begin
        int          option_length;
        int          available;
        int          limit;
        int          position;
        bit          malformed;
        bit          window_left;
        int          mss_option;
        int          base;

        base          = tcp_start + 20;
        option_length = 4 * int'(out[tcp_start + 12][7:4]) - 20;
        available     = length - base;
        limit         = (option_length < available) ? option_length : available;
        position      = 0;
        malformed     = 1'b0;
        window_left   = 1'b0;
        mss_option    = -1;

        forever begin
          logic [7:0] kind;
          int         size;
          if (position >= limit) begin
            break;
          end
          if (position >= OPTION_WINDOW) begin
            window_left = 1'b1;
            break;
          end
          kind = out[base + position];
          if (kind == 8'd0) begin
            break;
          end
          if (kind == 8'd1) begin
            position++;
            continue;
          end
          // An option that starts inside the window is examined whole, even
          // where its length byte or its end lies beyond the window
          if (position + 1 >= limit) begin
            malformed = 1'b1;
            break;
          end
          size = int'(out[base + position + 1]);
          if (size < 2 || position + size > limit) begin
            malformed = 1'b1;
            break;
          end
          if (kind == 8'd2 && size == 4 && mss_option < 0) begin
            mss_option = position;
          end
          position += size;
        end

        if (malformed) begin
          result.out.tag = CLS_SYN_EXCEPTION;
          return result;
        end
        if (mss_option >= 0) begin
          logic [15:0] value;
          logic [15:0] limit_value;
          result.mss_found    = 1'b1;
          result.mss_position = base + mss_option + 2;
          value               = get16(out, result.mss_position);
          limit_value         = {1'b0, clamp[14:0]};
          if (clamp[15] && value > limit_value) begin
            // An MSS value at an odd offset from the TCP header straddles two
            // checksum words, so it enters the sum with its bytes swapped.
            bit odd;
            odd = (result.mss_position - tcp_start) % 2 == 1;
            put16(result.out.data, result.mss_position, limit_value);
            put16(result.out.data, tcp_start + 16,
                  checksum_update(get16(out, tcp_start + 16), odd ? {value[7:0], value[15:8]} : value,
                                  odd ? {limit_value[7:0], limit_value[15:8]} : limit_value));
            result.clamped = 1'b1;
          end
          return result;
        end
        if (window_left) begin
          result.out.tag = CLS_SYN_EXCEPTION;
        end
      end
      return result;
    endfunction
  endclass

  function automatic upstream_result upstream_frame(byte_q data, logic [15:0] clamp, bit bist_running, bit late);
    return upstream_model::run(data, clamp, bist_running, late);
  endfunction

  // Last input word that a word of the output frame takes bytes from. Output
  // byte i of a decapsulated frame is input byte i + 8 from byte 14 on.
  function automatic int upstream_source_word(int output_word, int input_length, bit decapsulated);
    /*verilator no_inline_task*/
    int last_byte;
    last_byte = 64 * output_word + 63 + (decapsulated ? 8 : 0);
    if (last_byte > input_length - 1) begin
      last_byte = input_length - 1;
    end
    return last_byte / 64;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration handler
  // ---------------------------------------------------------------------------
  class command;
    logic [7:0]  opcode;
    logic [7:0]  sequence_number;
    logic [15:0] index;
    logic [31:0] data;
  endclass

  typedef command command_q[$];

  class response;
    byte_q data;        // 8 bytes
    bit    data_known;  // bytes 4 to 7 are defined
  endclass

  function automatic command_q parse_config(byte_q packet);
    /*verilator no_inline_task*/
    command_q commands;
    for (int i = 0; i + 8 <= packet.size(); i += 8) begin
      command item;
      item                 = new();
      item.opcode          = packet[i];
      item.sequence_number = packet[i + 1];
      item.index           = {packet[i + 2], packet[i + 3]};
      item.data            = {packet[i + 4], packet[i + 5], packet[i + 6], packet[i + 7]};
      commands.push_back(item);
    end
    return commands;
  endfunction

  function automatic byte_q pack64(logic [63:0] value);
    /*verilator no_inline_task*/
    byte_q result;
    for (int i = 7; i >= 0; i--) begin
      result.push_back(value[8 * i +: 8]);
    end
    return result;
  endfunction

  function automatic byte_q command_bytes(logic [7:0] opcode, logic [7:0] sequence_number, logic [15:0] index,
                                          logic [31:0] data);
    /*verilator no_inline_task*/
    return pack64({opcode, sequence_number, index, data});
  endfunction

  // Table contents as the commands leave them, in command order
  class table_state;
    logic [31:0] session[4096];
    bit          session_known[4096];
    logic [15:0] clamp[4096];
    bit          clamp_known[4096];

    function void forget();
      for (int i = 0; i < 4096; i++) begin
        session_known[i] = 1'b0;
        clamp_known[i]   = 1'b0;
      end
    endfunction

    function void clear();
      for (int i = 0; i < 4096; i++) begin
        session[i]       = 32'd0;
        session_known[i] = 1'b1;
        clamp[i]         = 16'd0;
        clamp_known[i]   = 1'b1;
      end
    endfunction

    // status_words: status words 0 to 2 when the command runs. bist_busy and bist_fail: outcome of a
    // BIST start. Returns null for a no-operation.
    function response execute(command item, logic [31:0] status_words[3], bit bist_busy, logic [15:0] bist_fail);
      response     answer;
      logic [7:0]  status;
      logic [31:0] data;
      int          index;

      if (item.opcode == OP_NOP) begin
        return null;
      end
      answer            = new();
      answer.data_known = 1'b1;
      status            = STATUS_DONE;
      data              = 32'd0;
      index             = int'(item.index[11:0]);

      case (item.opcode)
        OP_SESSION_READ: begin
          data              = session[index];
          answer.data_known = session_known[index];
        end
        OP_SESSION_WRITE: begin
          if (item.data[1] && item.data[15:2] < 14'(MRU_MINIMUM)) begin
            status = STATUS_REFUSED;
          end else begin
            session[index]       = item.data;
            session_known[index] = 1'b1;
          end
        end
        OP_CLAMP_READ: begin
          data              = {16'd0, clamp[index]};
          answer.data_known = clamp_known[index];
        end
        OP_CLAMP_WRITE: begin
          clamp[index]       = item.data[15:0];
          clamp_known[index] = 1'b1;
        end
        OP_BIST_START: begin
          if (bist_busy) begin
            status = STATUS_BUSY;
          end else begin
            data = {16'd0, bist_fail};
            clear();
          end
        end
        OP_STATUS_READ: begin
          data = (index < 3) ? status_words[index] : 32'd0;
        end
        default: begin
          status = STATUS_UNKNOWN;
        end
      endcase

      answer.data = pack64({item.opcode, item.sequence_number, status, 8'd0, data});
      return answer;
    endfunction
  endclass

endpackage
