// =============================================================================
// chilaw_dn_fragment.sv  Downstream classification and output word planner
// =============================================================================

module chilaw_dn_fragment
  import chilaw_mtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  // classify stage (F5)
  input  logic [31:0]  classify_entry,
  input  logic         parse_ipv4,
  input  logic         parse_ipv6,
  input  logic         parse_malformed,
  input  logic         parse_no_fragment,
  input  logic [16:0]  parse_ip_length,
  input  logic [15:0]  parse_pppoe_length,
  input  logic [15:0]  parse_payload_base,
  input  logic [12:0]  parse_offset,
  input  logic         parse_more,
  input  logic         parse_reserved,
  input  logic [17:0]  parse_sum_high,
  input  logic [17:0]  parse_sum_low,

  // stages F6 and F7
  input  logic         next_valid,
  input  logic         next_eop,
  input  logic [6:0]   next_end,
  input  logic         window_valid,
  input  logic         window_eop,
  input  logic [6:0]   window_end,

  // front control
  output logic [65:0]  advance,
  output logic [7:0]   take,
  output logic         window_pop,
  output logic         planner_busy,

  // plan of the output word that the assembly forms in the next cycle
  output logic         plan_valid,
  output logic         plan_sop,
  output logic         plan_eop,
  output logic [2:0]   plan_tag,
  output logic [7:0]   plan_high_window,
  output logic [7:0]   plan_low_held,
  output logic [5:0]   plan_shift,
  output logic [1:0]   plan_header,
  output logic [6:0]   plan_end,
  output logic [5:0]   plan_start,
  output logic         plan_first_packet,
  output logic [13:0]  plan_fragment_length,
  output logic [12:0]  plan_offset,
  output logic         plan_more,

  // fields of the packet being planned
  output logic [15:0]  packet_session_id,
  output logic [15:0]  packet_pppoe_length,
  output logic         packet_ipv6,
  output logic [18:0]  packet_checksum_base,
  output logic         packet_reserved
);

  localparam int SLICES = 8;

  localparam logic [1:0] MODE_PASS     = 2'd0;
  localparam logic [1:0] MODE_ENCAP    = 2'd1;
  localparam logic [1:0] MODE_FRAGMENT = 2'd2;

  localparam logic [1:0] HEADER_NONE     = 2'd0;
  localparam logic [1:0] HEADER_ENCAP    = 2'd1;
  localparam logic [1:0] HEADER_FRAGMENT = 2'd2;

  typedef struct packed {
    logic [1:0]  mode;
    logic [2:0]  tag;
    logic        ipv6;
    logic [15:0] session_id;
    logic [15:0] pppoe_length;
    logic [10:0] fragment_units;
    logic [15:0] rest;
    logic [12:0] offset;
    logic        more;
    logic        reserved;
    logic [18:0] checksum_base;
  } packet_meta_t;

  // ---------------------------------------------------------------------------
  // Classification (F5)
  // ---------------------------------------------------------------------------
  logic         entry_valid;
  logic         fragment_enable;
  logic [13:0]  mru;
  logic         fits;
  logic [11:0]  eighths;
  packet_meta_t classified;

  assign entry_valid     = classify_entry[1];
  assign fragment_enable = classify_entry[0];
  assign mru             = classify_entry[15:2];
  assign fits            = parse_ip_length <= {3'b000, mru};

  // F / 8 = floor((MRU - 20) / 8) = MRU[13:3] + MRU[2] - 3. The sum reaches
  // 2,048 for an MRU of 16,380 and above, so it takes 12 bits.
  assign eighths = {1'b0, mru[13:3]} + {11'd0, mru[2]};

  always_comb begin
    classified.mode           = MODE_PASS;
    classified.tag            = MTX_TAG_NORMAL;
    classified.ipv6           = parse_ipv6;
    classified.session_id     = classify_entry[31:16];
    classified.pppoe_length   = parse_pppoe_length;
    classified.fragment_units = 11'(eighths - 12'd3);
    // parse_payload_base wraps for a total length above 65,531, but the rest
    // is below 65,536, so the 16-bit difference is still exact.
    classified.rest           = parse_payload_base - {1'b0, eighths, 3'b000};
    classified.offset         = parse_offset;
    classified.more           = parse_more;
    classified.reserved       = parse_reserved;
    classified.checksum_base  = {1'b0, parse_sum_high} + {1'b0, parse_sum_low} + 19'd20;
    if (~entry_valid) begin
      classified.tag = MTX_TAG_INVALID;
    end else if (~parse_ipv4 & ~parse_ipv6) begin
      classified.tag = MTX_TAG_NOT_IP;
    end else if (parse_malformed) begin
      classified.tag = MTX_TAG_MALFORMED;
    end else if (fits) begin
      classified.mode = MODE_ENCAP;
    end else if (parse_ipv6) begin
      classified.tag = MTX_TAG_IPV6_BIG;
    end else if (parse_no_fragment | ~fragment_enable | (mru < 14'(MRU_MINIMUM))) begin
      classified.tag = MTX_TAG_NO_FRAG;
    end else begin
      classified.mode = MODE_FRAGMENT;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet fields carried with F6 and F7
  // ---------------------------------------------------------------------------
  logic         move;
  logic         move_meta;
  packet_meta_t next_meta;
  packet_meta_t window_meta;

  always_ff @(posedge clk) begin
    if (move_meta) begin
      next_meta   <= classified;
      window_meta <= next_meta;
    end
  end

  // ---------------------------------------------------------------------------
  // Window prediction
  // ---------------------------------------------------------------------------
  // The window holds the taken word (held) and the word in F7. The planner
  // decides in this cycle what the datapath does in the next one, so it looks at
  // the window as it will be after this cycle's pop and take.
  logic         held_valid;
  logic         held_eop;
  logic [6:0]   held_end;
  logic         pop;
  logic         take_now;

  logic         first_valid;
  logic         first_eop;
  logic [6:0]   first_end;
  logic         second_valid;
  logic         second_eop;
  logic [6:0]   second_end;
  packet_meta_t second_meta;

  assign pop      = window_pop;
  assign take_now = move & window_valid;

  assign first_valid  = take_now | (held_valid & ~pop);
  assign first_eop    = take_now ? window_eop : held_eop;
  assign first_end    = take_now ? window_end : held_end;
  assign second_valid = move ? next_valid : window_valid;
  assign second_eop   = move ? next_eop : window_eop;
  assign second_end   = move ? next_end : window_end;
  assign second_meta  = move ? next_meta : window_meta;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      held_eop <= window_eop;
      held_end <= window_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Planner state
  // ---------------------------------------------------------------------------
  // position is the offset of the next input byte inside its word. held_spent
  // marks a held word that lies wholly behind that byte and only waits to be
  // popped.
  logic        busy;
  logic        dropping;
  logic        held_spent;
  logic [1:0]  mode;
  logic [2:0]  tag;
  logic [5:0]  position;
  logic [6:0]  limit_end;
  logic        first;
  logic [13:0] fragment_remaining;
  logic        remaining_small;
  logic        remaining_word;
  logic [15:0] rest;
  logic [12:0] offset;
  logic        original_more;
  logic [10:0] fragment_units;

  // the word holding the next byte (current) and the one after it (following)
  logic         current_in_window;
  logic         current_valid;
  logic         current_eop;
  logic [6:0]   current_end;
  packet_meta_t current_meta;
  logic         following_valid;

  assign current_in_window = held_spent | ~first_valid;
  assign current_valid     = current_in_window ? second_valid : first_valid;
  assign current_eop       = current_in_window ? second_eop : first_eop;
  assign current_end       = current_in_window ? second_end : first_end;
  assign current_meta      = current_in_window ? second_meta : window_meta;
  assign following_valid   = ~current_in_window & second_valid;

  // ---------------------------------------------------------------------------
  // First word of a packet
  // ---------------------------------------------------------------------------
  logic [5:0] start_position;
  logic [6:0] start_limit;
  logic       start_last;
  logic [6:0] start_end;
  logic       start_carry;

  always_comb begin
    case (current_meta.mode)
      MODE_ENCAP: begin
        start_position = 6'd14;
        start_limit    = 7'd56;
      end
      MODE_FRAGMENT: begin
        start_position = 6'd34;
        start_limit    = 7'd56;
      end
      default: begin
        start_position = 6'd0;
        start_limit    = 7'd64;
      end
    endcase
  end

  assign start_last  = current_eop & (current_end <= start_limit);
  assign start_end   = start_last ? current_end : start_limit;
  assign start_carry = start_end[6];

  // limit of the second word: a pass word ends at 64, an encapsulated one
  // after 64 more bytes from byte 56, and a first fragment at its end
  logic [6:0] start_limit_next;

  always_comb begin
    case (current_meta.mode)
      MODE_ENCAP: begin
        start_limit_next = 7'd120;
      end
      MODE_FRAGMENT: begin
        start_limit_next = (current_meta.fragment_units <= 11'd10) ? {current_meta.fragment_units[3:0], 3'b000} + 7'd34
                                                                   : 7'd120;
      end
      default: begin
        start_limit_next = 7'd64;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Following words
  // ---------------------------------------------------------------------------
  // limit_end is where this word stops in the byte stream when the frame does
  // not end first: the end of the word's capacity or of the fragment. It is
  // kept in a register, computed with the state, to keep adders off the path
  // from the window to the advance register.
  logic        fragment_mode;
  logic        header_word;
  logic [6:0]  capacity;
  logic        fragment_limit;
  logic        need_following;
  logic        frame_hit;
  logic [6:0]  frame_end;
  logic        ready;
  logic        packet_end;
  logic        carry;
  logic [13:0] fragment_bytes;
  logic        rest_above;
  logic [13:0] boundary_remaining;
  logic [13:0] following_remaining;
  logic        following_small;
  logic        following_word;

  assign fragment_mode  = mode == MODE_FRAGMENT;
  assign header_word    = first & fragment_mode;
  assign capacity       = header_word ? 7'd22 : 7'd64;
  assign fragment_limit = fragment_mode & (header_word ? remaining_small : remaining_word);
  assign need_following = ~current_eop & limit_end[6] & (limit_end[5:0] != 6'd0);
  assign frame_hit      = current_eop ? (current_end <= limit_end)
                                      : (second_eop & limit_end[6] & ({1'b0, limit_end[5:0]} >= second_end));
  assign frame_end      = current_eop ? current_end : {1'b1, second_end[5:0]};
  assign ready          = current_valid & (~need_following | following_valid);
  assign packet_end     = frame_hit | (fragment_limit & (rest == 16'd0));
  assign carry          = limit_end[6];
  assign fragment_bytes = {fragment_units, 3'b000};
  assign rest_above     = rest > {2'b00, fragment_bytes};

  // next fragment, and the rest of this one after a full word
  assign boundary_remaining  = rest_above ? fragment_bytes : rest[13:0];
  assign following_remaining = fragment_remaining - {7'd0, capacity};
  assign following_small     = fragment_remaining <= {7'd0, capacity} + 14'd22;
  assign following_word      = fragment_remaining <= {7'd0, capacity} + 14'd64;

  // ---------------------------------------------------------------------------
  // Next state and plan
  // ---------------------------------------------------------------------------
  logic        busy_next;
  logic        dropping_next;
  logic        held_spent_next;
  logic [1:0]  mode_next;
  logic [2:0]  tag_next;
  logic [5:0]  position_next;
  logic [6:0]  limit_end_next;
  logic        first_next;
  logic [13:0] fragment_remaining_next;
  logic        remaining_small_next;
  logic        remaining_word_next;
  logic [15:0] rest_next;
  logic [12:0] offset_next;
  logic        original_more_next;
  logic [10:0] fragment_units_next;
  logic        pop_next;
  logic        load_packet;

  logic        plan_valid_next;
  logic        plan_sop_next;
  logic        plan_eop_next;
  logic [2:0]  plan_tag_next;
  logic        plan_high_window_next;
  logic        plan_low_held_next;
  logic [5:0]  plan_shift_next;
  logic [1:0]  plan_header_next;
  logic [6:0]  plan_end_next;
  logic [5:0]  plan_start_next;
  logic        plan_first_packet_next;
  logic [13:0] plan_fragment_length_next;
  logic [12:0] plan_offset_next;
  logic        plan_more_next;

  always_comb begin
    busy_next               = busy;
    dropping_next           = dropping;
    held_spent_next         = 1'b0;
    mode_next               = mode;
    tag_next                = tag;
    position_next           = position;
    limit_end_next          = limit_end;
    first_next              = first;
    fragment_remaining_next = fragment_remaining;
    remaining_small_next    = remaining_small;
    remaining_word_next     = remaining_word;
    rest_next               = rest;
    offset_next             = offset;
    original_more_next      = original_more;
    fragment_units_next     = fragment_units;
    pop_next                = held_spent;
    load_packet             = 1'b0;

    plan_valid_next           = 1'b0;
    plan_sop_next             = first;
    plan_eop_next             = 1'b0;
    plan_tag_next             = tag;
    plan_high_window_next     = current_in_window;
    plan_low_held_next        = 1'b0;
    plan_shift_next           = position;
    plan_header_next          = HEADER_NONE;
    plan_end_next             = limit_end;
    plan_start_next           = position;
    plan_first_packet_next    = 1'b0;
    plan_fragment_length_next = fragment_remaining;
    plan_offset_next          = offset;
    plan_more_next            = (rest != 16'd0) | original_more;

    if (dropping) begin
      // discard the rest of a packet up to and including its eop word
      pop_next = first_valid;
      if (first_valid & first_eop) begin
        dropping_next = 1'b0;
      end
    end else if (~busy) begin
      // Between packets the state and plan fields load from the next packet
      // whether or not its first word is there yet, so that only the control
      // bits wait for current_valid.
      load_packet             = 1'b1;
      mode_next               = current_meta.mode;
      tag_next                = current_meta.tag;
      position_next           = start_end[5:0];
      first_next              = 1'b0;
      fragment_remaining_next = {current_meta.fragment_units, 3'b000} - 14'd22;
      remaining_small_next    = 1'b0;
      remaining_word_next     = current_meta.fragment_units <= 11'd10;
      limit_end_next          = start_limit_next;
      rest_next               = current_meta.rest;
      offset_next             = current_meta.offset;
      original_more_next      = current_meta.more;
      fragment_units_next     = current_meta.fragment_units;

      plan_sop_next      = 1'b1;
      plan_eop_next      = start_last;
      plan_tag_next      = current_meta.tag;
      plan_low_held_next = (current_meta.mode != MODE_PASS) & ~current_in_window;
      plan_shift_next    = (current_meta.mode == MODE_PASS) ? 6'd0 : 6'd56;
      plan_header_next   = HEADER_NONE;
      if (current_meta.mode == MODE_ENCAP) begin
        plan_header_next = HEADER_ENCAP;
      end else if (current_meta.mode == MODE_FRAGMENT) begin
        plan_header_next = HEADER_FRAGMENT;
      end
      plan_end_next             = start_end;
      plan_start_next           = start_position;
      plan_first_packet_next    = 1'b1;
      plan_fragment_length_next = {current_meta.fragment_units, 3'b000};
      plan_offset_next          = current_meta.offset;
      plan_more_next            = 1'b1;

      if (current_valid) begin
        busy_next       = ~start_last;
        plan_valid_next = 1'b1;
        if (start_last) begin
          pop_next        = ~current_in_window | held_spent;
          held_spent_next = current_in_window;
        end else begin
          pop_next        = held_spent | (~current_in_window & start_carry);
          held_spent_next = current_in_window & start_carry;
        end
      end
    end else if (ready) begin
      plan_valid_next    = 1'b1;
      plan_eop_next      = frame_hit | fragment_limit;
      plan_low_held_next = header_word & (position < 6'd42) & ~current_in_window;
      plan_shift_next    = header_word ? position - 6'd42 : position;
      plan_header_next   = header_word ? HEADER_FRAGMENT : HEADER_NONE;
      plan_end_next      = frame_hit ? frame_end : limit_end;
      busy_next          = ~packet_end;
      dropping_next      = packet_end & ~frame_hit;

      // Position and fragment fields move on even after the last word of a
      // packet, where they are no longer used, to keep frame_hit off their path.
      position_next = limit_end[5:0];
      if (fragment_limit) begin
        first_next              = 1'b1;
        fragment_remaining_next = boundary_remaining;
        remaining_small_next    = rest <= 16'd22;
        remaining_word_next     = (fragment_units <= 11'd8) | (rest <= 16'd64);
        rest_next               = rest_above ? rest - {2'b00, fragment_bytes} : 16'd0;
        offset_next             = offset + {2'b00, fragment_units};
        limit_end_next          = {1'b0, limit_end[5:0]} + ((rest <= 16'd22) ? boundary_remaining[6:0] : 7'd22);
      end else begin
        first_next              = 1'b0;
        fragment_remaining_next = following_remaining;
        remaining_small_next    = following_small;
        remaining_word_next     = following_word;
        limit_end_next          = {1'b0, limit_end[5:0]}
                                + ((fragment_mode & following_word) ? following_remaining[6:0] : 7'd64);
      end

      // A frame that ends here has its eop word in the window, and the next
      // packet starts in the word after it.
      if (current_in_window) begin
        pop_next        = held_spent;
        held_spent_next = frame_hit | (~packet_end & carry);
      end else begin
        pop_next        = frame_hit | carry;
        held_spent_next = frame_hit & ~current_eop;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      busy       <= 1'b0;
      dropping   <= 1'b0;
      held_spent <= 1'b0;
      window_pop <= 1'b0;
      plan_valid <= 1'b0;
    end else begin
      busy       <= busy_next;
      dropping   <= dropping_next;
      held_spent <= held_spent_next;
      window_pop <= pop_next;
      plan_valid <= plan_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    mode               <= mode_next;
    tag                <= tag_next;
    position           <= position_next;
    limit_end          <= limit_end_next;
    first              <= first_next;
    fragment_remaining <= fragment_remaining_next;
    remaining_small    <= remaining_small_next;
    remaining_word     <= remaining_word_next;
    rest               <= rest_next;
    offset             <= offset_next;
    original_more      <= original_more_next;
    fragment_units     <= fragment_units_next;
  end

  always_ff @(posedge clk) begin
    if (load_packet) begin
      packet_session_id    <= current_meta.session_id;
      packet_pppoe_length  <= current_meta.pppoe_length;
      packet_ipv6          <= current_meta.ipv6;
      packet_checksum_base <= current_meta.checksum_base;
      packet_reserved      <= current_meta.reserved;
    end
  end

  always_ff @(posedge clk) begin
    plan_sop             <= plan_sop_next;
    plan_eop             <= plan_eop_next;
    plan_tag             <= plan_tag_next;
    plan_shift           <= plan_shift_next;
    plan_header          <= plan_header_next;
    plan_end             <= plan_end_next;
    plan_start           <= plan_start_next;
    plan_first_packet    <= plan_first_packet_next;
    plan_fragment_length <= plan_fragment_length_next;
    plan_offset          <= plan_offset_next;
    plan_more            <= plan_more_next;
  end

  // operand selects, one register per 64-bit slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      plan_high_window[slice] <= plan_high_window_next;
      plan_low_held[slice]    <= plan_low_held_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Advance
  // ---------------------------------------------------------------------------
  // The front moves when F7 will be empty, when the held slot will be free, or
  // when the held word is popped. One copy drives each 64-bit slice of every
  // stage and of the held word, one the control fields. Every copy is a
  // register of its own with the keep attribute, so that synthesis does not
  // merge the copies back into one flop.
  localparam int ADVANCE_COPIES = 66;

  logic       advance_next;
  logic       advance_control;
  logic [7:0] take_copy;

  // This is ~second_valid | ~first_valid | pop_next written out by case: with a
  // spent or missing held word the front always moves, and otherwise the held
  // word is the current one and leaves when this word reaches its end.
  assign advance_next = current_in_window
                      | ~second_valid
                      | dropping
                      | (~busy & (start_last | start_carry))
                      | (busy & (frame_hit | carry));
  assign move         = advance_control;

  // separate copies for the planner's own view of the window and for the
  // packet fields of F6 and F7
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      advance_control <= 1'b1;
    end else begin
      advance_control <= advance_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      move_meta <= 1'b1;
    end else begin
      move_meta <= advance_next;
    end
  end

  for (genvar copy = 0; copy < ADVANCE_COPIES; copy++) begin : g_advance
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst | flush) begin
        advance[copy] <= 1'b1;
      end else begin
        advance[copy] <= advance_next;
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_take
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst | flush) begin
        take_copy[slice] <= 1'b1;
      end else begin
        take_copy[slice] <= advance_next;
      end
    end
  end

  assign take = take_copy & {8{window_valid}};

  assign planner_busy = held_valid | busy | dropping | plan_valid;

endmodule
