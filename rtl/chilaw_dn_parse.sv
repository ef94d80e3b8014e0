// =============================================================================
// chilaw_dn_parse.sv  Downstream front stages, header parse, entry queue
// =============================================================================

module chilaw_dn_parse
  import chilaw_mtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic [56:0]  advance,

  // head word from the capture
  input  logic         head_pop,
  input  logic [511:0] head_data,
  input  logic         head_sop,
  input  logic         head_eop,
  input  logic [5:0]   head_empty,

  // session lookup return
  input  logic         session_lookup_valid,
  input  logic [31:0]  session_entry,

  // classify stage (F5)
  output logic [31:0]  classify_entry,
  output logic         parse_ipv4,
  output logic         parse_ipv6,
  output logic         parse_malformed,
  output logic         parse_no_fragment,
  output logic [16:0]  parse_ip_length,
  output logic [15:0]  parse_pppoe_length,
  output logic [15:0]  parse_payload_base,
  output logic [12:0]  parse_offset,
  output logic         parse_more,
  output logic         parse_reserved,
  output logic [17:0]  parse_sum_high,
  output logic [17:0]  parse_sum_low,

  // stage F6, seen by the planner one cycle ahead
  output logic         next_valid,
  output logic         next_eop,
  output logic [6:0]   next_end,

  // stage F7, the word offered to the fragmenter window
  output logic         window_valid,
  output logic         window_eop,
  output logic [6:0]   window_end,
  output logic [511:0] window_data,

  output logic         stages_busy
);

  localparam int SLICES      = 8;
  localparam int STAGES      = 7;
  localparam int ENTRY_DEPTH = 5;

  // advance[8 * stage + slice] moves the data of one slice of one stage,
  // advance[56] moves the control fields
  logic move;

  assign move = advance[56];

  // ---------------------------------------------------------------------------
  // Stages F1 to F7
  // ---------------------------------------------------------------------------
  logic [511:0] stage_data  [STAGES];
  logic         stage_valid [STAGES];
  logic         stage_sop   [STAGES];
  logic         stage_eop   [STAGES];
  logic [6:0]   stage_end   [STAGES];
  logic [6:0]   head_end;

  assign head_end = head_eop ? 7'd64 - {1'b0, head_empty} : 7'd64;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else if (move) begin
      stage_valid[0] <= head_pop;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      stage_sop[0] <= head_sop;
      stage_eop[0] <= head_eop;
      stage_end[0] <= head_end;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_sop[stage] <= stage_sop[stage - 1];
        stage_eop[stage] <= stage_eop[stage - 1];
        stage_end[stage] <= stage_end[stage - 1];
      end
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      always_ff @(posedge clk) begin
        if (advance[8 * stage + slice]) begin
          if (stage == 0) begin
            stage_data[stage][511 - 64 * slice -: 64] <= head_data[511 - 64 * slice -: 64];
          end else begin
            stage_data[stage][511 - 64 * slice -: 64] <= stage_data[stage - 1][511 - 64 * slice -: 64];
          end
        end
      end
    end
  end

  always_comb begin
    stages_busy = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      stages_busy = stages_busy | stage_valid[stage];
    end
  end

  assign next_valid   = stage_valid[5];
  assign next_eop     = stage_eop[5];
  assign next_end     = stage_end[5];
  assign window_valid = stage_valid[6];
  assign window_eop   = stage_eop[6];
  assign window_end   = stage_end[6];
  assign window_data  = stage_data[6];

  // ---------------------------------------------------------------------------
  // Header parse of the word in F4
  // ---------------------------------------------------------------------------
  logic [7:0] header_byte [34];

  always_comb begin
    for (int index = 0; index < 34; index++) begin
      header_byte[index] = stage_data[3][511 - 8 * index -: 8];
    end
  end

  logic [15:0] ethertype;
  logic [3:0]  version;
  logic [3:0]  header_words;
  logic [15:0] total_length;
  logic [15:0] payload_length;
  logic        is_ipv4;
  logic        is_ipv6;
  logic        has_ethertype;
  logic        short_ipv4;
  logic        short_ipv6;
  logic [15:0] sum_word [7];

  assign ethertype      = {header_byte[12], header_byte[13]};
  assign version        = header_byte[14][7:4];
  assign header_words   = header_byte[14][3:0];
  assign total_length   = {header_byte[16], header_byte[17]};
  assign payload_length = {header_byte[18], header_byte[19]};
  assign is_ipv4        = ethertype == ETHERTYPE_IPV4;
  assign is_ipv6        = ethertype == ETHERTYPE_IPV6;

  // only a one-word packet can be shorter than 64 bytes
  assign has_ethertype = ~stage_eop[3] | (stage_end[3] >= 7'd14);
  assign short_ipv4    = stage_eop[3] & (stage_end[3] < 7'd34);
  assign short_ipv6    = stage_eop[3] & (stage_end[3] < 7'd54);

  // header words that every fragment keeps, for the checksum
  assign sum_word[0] = {header_byte[14], header_byte[15]};
  assign sum_word[1] = {header_byte[18], header_byte[19]};
  assign sum_word[2] = {header_byte[22], header_byte[23]};
  assign sum_word[3] = {header_byte[26], header_byte[27]};
  assign sum_word[4] = {header_byte[28], header_byte[29]};
  assign sum_word[5] = {header_byte[30], header_byte[31]};
  assign sum_word[6] = {header_byte[32], header_byte[33]};

  always_ff @(posedge clk) begin
    if (move) begin
      parse_ipv4         <= is_ipv4 & has_ethertype;
      parse_ipv6         <= is_ipv6 & has_ethertype;
      parse_malformed    <= (is_ipv4 & ((version != 4'd4) | (header_words < 4'd5) | short_ipv4))
                          | (is_ipv6 & ((version != 4'd6) | short_ipv6));
      parse_no_fragment  <= header_byte[20][6] | (header_words != 4'd5);
      parse_ip_length    <= is_ipv6 ? {1'b0, payload_length} + 17'd40 : {1'b0, total_length};
      parse_pppoe_length <= is_ipv6 ? payload_length + 16'd42 : total_length + 16'd2;
      parse_payload_base <= total_length + 16'd4;
      parse_offset       <= {header_byte[20][4:0], header_byte[21]};
      parse_more         <= header_byte[20][5];
      parse_reserved     <= header_byte[20][7];
      parse_sum_high     <= {2'b00, sum_word[0]} + {2'b00, sum_word[1]}
                          + {2'b00, sum_word[2]} + {2'b00, sum_word[3]};
      parse_sum_low      <= {2'b00, sum_word[4]} + {2'b00, sum_word[5]} + {2'b00, sum_word[6]};
    end
  end

  // ---------------------------------------------------------------------------
  // Session entry queue
  // ---------------------------------------------------------------------------
  // A request is registered as the sop word enters F1 and its entry returns three
  // cycles later, whatever the stalls. The queue holds the entries of the sop
  // words in F1 to F5, at most five, and entry 0 is always the F5 packet's.
  logic [2:0]  lookup_pending;
  logic [31:0] entry_queue [ENTRY_DEPTH];
  logic [2:0]  entry_count;
  logic        entry_write;
  logic        entry_pop;

  assign entry_write = lookup_pending[2];
  assign entry_pop   = move & stage_valid[4] & stage_sop[4];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      lookup_pending <= 3'b000;
    end else begin
      lookup_pending <= {lookup_pending[1:0], session_lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      entry_count <= 3'd0;
    end else begin
      entry_count <= entry_count + {2'b00, entry_write} - {2'b00, entry_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRY_DEPTH; index++) begin
      if (entry_pop) begin
        if (entry_write & (entry_count == 3'(index + 1))) begin
          entry_queue[index] <= session_entry;
        end else if (index < ENTRY_DEPTH - 1) begin
          entry_queue[index] <= entry_queue[index + 1];
        end
      end else if (entry_write & (entry_count == 3'(index))) begin
        entry_queue[index] <= session_entry;
      end
    end
  end

  assign classify_entry = entry_queue[0];

endmodule
