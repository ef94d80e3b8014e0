// =============================================================================
// chilaw_up_scanner.sv  Pipelined TCP option walk of a SYN
// =============================================================================

module chilaw_up_scanner
  import chilaw_mtu_pkg::*;
#(
  parameter int WINDOW_BYTES    = 40,
  parameter int BYTES_PER_STAGE = 5,
  parameter int STAGE_SLOTS     = 8,
  parameter int WINDOW_REAL     = (WINDOW_BYTES + 3 < 40) ? WINDOW_BYTES + 3 : 40
) (
  input  logic                      clk,
  // aligned frame, cycle 5
  input  logic [8*WINDOW_REAL-1:0]  window,
  input  logic [3:0]                data_offset,
  input  logic [5:0]                frame_bytes,
  input  logic                      syn,
  input  logic                      syn_present,
  input  logic                      short_header,
  input  logic                      late,
  input  logic [15:0]               checksum,
  input  logic                      decap,
  input  logic [2:0]                tag,
  input  logic                      extension,
  input  logic                      candidate,
  input  logic [3:0]                header_words,
  input  logic                      bist,
  input  logic                      bist_active,
  input  logic [15:0]               clamp_entry,
  // walk result, cycle STAGE_SLOTS + 6
  output logic                      result_scan,
  output logic [2:0]                result_tag,
  output logic                      result_malformed,
  output logic                      result_window,
  output logic                      result_found,
  output logic [5:0]                result_position,
  output logic [15:0]               result_value,
  output logic [15:0]               result_even_partial,
  output logic [15:0]               result_odd_partial,
  output logic [15:0]               result_entry,
  output logic [3:0]                result_header_words
);

  localparam int STAGES             = (WINDOW_BYTES + BYTES_PER_STAGE - 1) / BYTES_PER_STAGE;
  localparam int PAD_STAGES         = STAGE_SLOTS - STAGES;
  localparam int PADDED             = WINDOW_BYTES + 3;
  localparam int FIRST_COUNT        = (BYTES_PER_STAGE < WINDOW_BYTES) ? BYTES_PER_STAGE : WINDOW_BYTES;
  localparam int FIRST_CONTEXT_BITS = 40;
  localparam int CONTEXT_BITS       = 56;
  localparam int STATE_BITS         = 29;
  localparam int DECODED_BITS       = 7 + 2 * BYTES_PER_STAGE;

  // Codes of the next option start that end the walk. Positions stay below 41.
  localparam logic [5:0] END_WINDOW    = 6'd61;
  localparam logic [5:0] END_MALFORMED = 6'd62;
  localparam logic [5:0] END_LIST      = 6'd63;

  // ---------------------------------------------------------------------------
  // Option decode of one position
  // ---------------------------------------------------------------------------
  // Returns the position of the next option start or an end code, the MSS
  // flag, one jump bit for each later position of the same walk stage and one
  // land bit for each position of the next stage that the next start equals.
  // An option that starts inside the window is examined whole. A position at
  // or past the limit returns itself, so the walk stops there without an end
  // code. A next start past the window but below the limit leaves options
  // unexamined and returns END_WINDOW.
  function automatic logic [DECODED_BITS-1:0] decode_option(
    input int         position,
    input logic [7:0] kind,
    input logic [7:0] length,
    input logic [5:0] option_limit,
    input logic [5:0] frame_limit
  );
    logic [8:0]                 option_end;
    logic [5:0]                 code;
    logic                       mss;
    logic [BYTES_PER_STAGE-1:0] jump;
    logic [BYTES_PER_STAGE-1:0] land;
    int                         stage_first;
    int                         next_first;

    option_end = (kind == 8'd1) ? 9'(position + 1) : 9'(position) + {1'b0, length};
    mss        = 1'b0;
    if ((option_limit <= 6'(position)) || (frame_limit <= 6'(position))) begin
      code = 6'(position);
    end else if (kind == 8'd0) begin
      code = END_LIST;
    end else if ((kind != 8'd1)
                 && ((option_limit <= 6'(position + 1)) || (frame_limit <= 6'(position + 1))
                     || (length < 8'd2)
                     || (option_end > {3'b000, option_limit}) || (option_end > {3'b000, frame_limit}))) begin
      code = END_MALFORMED;
    end else if ((option_end >= 9'(WINDOW_BYTES))
                 && (option_end < {3'b000, option_limit}) && (option_end < {3'b000, frame_limit})) begin
      code = END_WINDOW;
      mss  = (kind == 8'd2) && (length == 8'd4);
    end else begin
      code = option_end[5:0];
      mss  = (kind == 8'd2) && (length == 8'd4);
    end
    stage_first = position - position % BYTES_PER_STAGE;
    next_first  = stage_first + BYTES_PER_STAGE;
    for (int target = 0; target < BYTES_PER_STAGE; target++) begin
      jump[target] = (stage_first + target > position) && (stage_first + target < WINDOW_BYTES)
                   && (code == 6'(stage_first + target));
      land[target] = (next_first + target < WINDOW_BYTES) && (code == 6'(next_first + target));
    end
    return {code, mss, jump, land};
  endfunction

  // ---------------------------------------------------------------------------
  // Decode stage, cycle 5
  // ---------------------------------------------------------------------------
  // The window carries the bytes up to 3 past its end, where the length and
  // MSS value of an option that starts inside it can lie, and is padded with
  // zeros past byte 40, where every option is malformed.
  logic [8*PADDED-1:0] padded;
  logic                data_offset_ok;
  logic [5:0]          option_bytes;
  logic                bist_all;
  logic [2:0]          pre_tag;
  logic                scan;
  logic [5:0]          limit;

  if (PADDED > WINDOW_REAL) begin : g_pad_bytes
    assign padded = {window, {8 * (PADDED - WINDOW_REAL){1'b0}}};
  end else begin : g_pad_bytes
    assign padded = window;
  end

  assign data_offset_ok = data_offset >= 4'd5;
  assign option_bytes   = data_offset_ok ? {data_offset - 4'd5, 2'b00} : 6'd0;
  assign bist_all       = bist | bist_active;

  // tag when the walk does not decide it

  always_comb begin
    scan = 1'b0;
    if (!decap) begin
      pre_tag = tag;
    end else if (bist_all) begin
      pre_tag = CLS_TAG_BIST;
    end else if (extension) begin
      pre_tag = CLS_TAG_EXCEPTION;
    end else if (!candidate || !syn_present || !syn || late) begin
      pre_tag = CLS_TAG_NORMAL;
    end else if (short_header || !data_offset_ok) begin
      pre_tag = CLS_TAG_EXCEPTION;
    end else begin
      pre_tag = CLS_TAG_NORMAL;
      scan    = 1'b1;
    end
  end

  assign limit = (option_bytes < frame_bytes) ? option_bytes : frame_bytes;

  logic [DECODED_BITS*FIRST_COUNT-1:0] decoded_first;
  logic [8*(PADDED-2)-1:0]             bytes_first;
  logic [5:0]                          limit_first;
  logic [FIRST_CONTEXT_BITS-1:0]       context_first;

  always_ff @(posedge clk) begin
    for (int index = 0; index < FIRST_COUNT; index++) begin
      decoded_first[DECODED_BITS*(FIRST_COUNT-index)-1 -: DECODED_BITS]
        <= decode_option(index,
                         padded[8*(PADDED-index)-1 -: 8],
                         padded[8*(PADDED-index-1)-1 -: 8],
                         option_bytes,
                         frame_bytes);
    end
    bytes_first   <= padded[8*(PADDED-2)-1:0];
    limit_first   <= limit;
    context_first <= {pre_tag, scan, clamp_entry, checksum, header_words};
  end

  // ---------------------------------------------------------------------------
  // Walk stages
  // ---------------------------------------------------------------------------
  // Stage j walks its positions in cycle 5 + j with the lengths decoded one
  // cycle before, and decodes the positions of stage j + 1. The window bytes
  // still needed (MSS values and later lengths) travel along.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_walk
    localparam int FIRST      = BYTES_PER_STAGE * (stage - 1);
    localparam int COUNT      = (WINDOW_BYTES - FIRST < BYTES_PER_STAGE) ? WINDOW_BYTES - FIRST : BYTES_PER_STAGE;
    localparam int LOW        = FIRST + 2;
    localparam int NEXT_FIRST = FIRST + BYTES_PER_STAGE;
    localparam int NEXT_LOW   = NEXT_FIRST + 2;
    localparam int IN_CONTEXT = (stage == 1) ? FIRST_CONTEXT_BITS : CONTEXT_BITS;

    logic [STATE_BITS-1:0]         state_in;
    logic [COUNT-1:0]              enter;
    logic [DECODED_BITS*COUNT-1:0] decoded_in;
    logic [8*(PADDED-LOW)-1:0]     bytes_in;
    logic [IN_CONTEXT-1:0]         context_in;
    logic [CONTEXT_BITS-1:0]       context_next;

    logic [5:0]                    next_start;
    logic                          found;
    logic [5:0]                    position;
    logic [15:0]                   value;
    logic [STATE_BITS-1:0]         state_q;
    logic [CONTEXT_BITS-1:0]       context_q;

    if (stage == 1) begin : g_source
      assign state_in   = '0;
      assign enter      = COUNT'(1);
      assign decoded_in = decoded_first;
      assign bytes_in   = bytes_first;
      assign context_in = context_first;

      // The clamp entry is known from here on, so the checksum update starts:
      // ~HC + m' for the checksum as is and byte-swapped (RFC 1624, eq. 3).
      logic [15:0] header_checksum;
      logic [15:0] mss;
      logic [15:0] even_partial;
      logic [15:0] odd_partial;

      assign header_checksum = context_in[19:4];
      assign mss             = {1'b0, context_in[34:20]};

      chilaw_tcp_checksum u_even (
        .augend (~header_checksum),
        .addend (mss),
        .sum    (even_partial)
      );

      chilaw_tcp_checksum u_odd (
        .augend (~{header_checksum[7:0], header_checksum[15:8]}),
        .addend (mss),
        .sum    (odd_partial)
      );

      assign context_next = {context_in[39:20], even_partial, odd_partial, context_in[3:0]};
    end else begin : g_source
      assign state_in     = g_walk[stage-1].state_q;
      assign enter        = g_walk[stage-1].g_decode.enter_q;
      assign decoded_in   = g_walk[stage-1].g_decode.decoded_q;
      assign bytes_in     = g_walk[stage-1].g_decode.bytes_q;
      assign context_in   = g_walk[stage-1].context_q;
      assign context_next = context_in;
    end

    // A position is visited when the walk enters the stage there or an
    // earlier visited position jumps to it. The entry comes one-hot from the
    // stage before and the jumps from the decode, so each further position
    // adds one AND-OR to the chain.
    logic [5:0]                 code [COUNT];
    logic [COUNT-1:0]           mss;
    logic [COUNT-1:0]           visited;
    logic [COUNT-1:0]           leaves;
    logic [BYTES_PER_STAGE-1:0] jump [COUNT];
    logic [COUNT-1:0]           hit;
    // The last stage has no stage behind it and leaves its land bits unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BYTES_PER_STAGE-1:0] land [COUNT];
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      for (int index = 0; index < COUNT; index++) begin
        code[index]   = decoded_in[DECODED_BITS*(COUNT-index)-1 -: 6];
        mss[index]    = decoded_in[DECODED_BITS*(COUNT-index)-7];
        jump[index]   = decoded_in[DECODED_BITS*(COUNT-index-1) + BYTES_PER_STAGE +: BYTES_PER_STAGE];
        land[index]   = decoded_in[DECODED_BITS*(COUNT-index-1) +: BYTES_PER_STAGE];
        leaves[index] = ~|jump[index];
      end
      for (int target = 0; target < COUNT; target++) begin
        visited[target] = enter[target];
        for (int index = 0; index < target; index++) begin
          visited[target] = visited[target] | (visited[index] & jump[index][target]);
        end
      end
    end

    always_comb begin
      {next_start, found, position, value} = state_in;
      if (|enter) begin
        next_start = 6'd0;
        for (int index = 0; index < COUNT; index++) begin
          next_start = next_start | ({6{visited[index] & leaves[index]}} & code[index]);
        end
      end
      hit = visited & mss;
      if (!found && |hit) begin
        found = 1'b1;
        for (int index = COUNT - 1; index >= 0; index--) begin
          if (hit[index]) begin
            position = 6'(FIRST + index);
            value    = bytes_in[8*(PADDED-FIRST-index-2)-1 -: 16];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      state_q   <= {next_start, found, position, value};
      context_q <= context_next;
    end

    // decode for the next stage
    if (stage < STAGES) begin : g_decode
      localparam int NEXT_COUNT = (WINDOW_BYTES - NEXT_FIRST < BYTES_PER_STAGE) ? WINDOW_BYTES - NEXT_FIRST
                                                                                  : BYTES_PER_STAGE;
      logic [5:0]                         limit_in;
      logic [NEXT_COUNT-1:0]              enter_next;
      logic [NEXT_COUNT-1:0]              enter_q;
      logic [DECODED_BITS*NEXT_COUNT-1:0] decoded_q;
      logic [8*(PADDED-NEXT_LOW)-1:0]     bytes_q;

      if (stage == 1) begin : g_limit
        assign limit_in = limit_first;
      end else begin : g_limit
        assign limit_in = g_walk[stage-1].g_decode.g_pass.limit_q;
      end

      always_ff @(posedge clk) begin
        for (int index = 0; index < NEXT_COUNT; index++) begin
          decoded_q[DECODED_BITS*(NEXT_COUNT-index)-1 -: DECODED_BITS]
            <= decode_option(NEXT_FIRST + index,
                             bytes_in[8*(PADDED-NEXT_FIRST-index)-1 -: 8],
                             bytes_in[8*(PADDED-NEXT_FIRST-index-1)-1 -: 8],
                             limit_in,
                             limit_in);
        end
        bytes_q <= bytes_in[8*(PADDED-NEXT_LOW)-1:0];
        enter_q <= enter_next;
      end

      // entry of the next stage, one-hot
      always_comb begin
        for (int target = 0; target < NEXT_COUNT; target++) begin
          if (|enter) begin
            enter_next[target] = 1'b0;
            for (int index = 0; index < COUNT; index++) begin
              enter_next[target] = enter_next[target] | (visited[index] & leaves[index] & land[index][target]);
            end
          end else begin
            enter_next[target] = state_in[STATE_BITS-1 -: 6] == 6'(NEXT_FIRST + target);
          end
        end
      end

      if (stage + 1 < STAGES) begin : g_pass
        logic [5:0] limit_q;

        always_ff @(posedge clk) begin
          limit_q <= limit_in;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pad stages
  // ---------------------------------------------------------------------------
  // A narrower window finishes early. The result is delayed so that it meets
  // the first word of its frame at the same stage of the delay line.
  logic [STATE_BITS+CONTEXT_BITS-1:0] pad [PAD_STAGES+1];

  assign pad[0] = {g_walk[STAGES].state_q, g_walk[STAGES].context_q};

  for (genvar stage = 1; stage <= PAD_STAGES; stage++) begin : g_pad
    always_ff @(posedge clk) begin
      pad[stage] <= pad[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Result, cycle STAGE_SLOTS + 6
  // ---------------------------------------------------------------------------
  logic [5:0] result_next;

  assign {result_next, result_found, result_position, result_value,
          result_tag, result_scan, result_entry, result_even_partial, result_odd_partial,
          result_header_words} = pad[PAD_STAGES];

  assign result_malformed = result_next == END_MALFORMED;
  assign result_window    = result_next == END_WINDOW;

endmodule
