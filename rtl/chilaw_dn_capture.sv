// =============================================================================
// chilaw_dn_capture.sv  Downstream pin capture, skid buffer and credit
// =============================================================================

module chilaw_dn_capture (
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

  // pipeline control
  input  logic [8:0]   advance,
  input  logic         window_pop,
  input  logic [7:0]   buffer_free,
  input  logic         bist_hold,
  input  logic         flush,

  // head word towards the parse pipeline
  output logic         head_pop,
  output logic [511:0] head_data,
  output logic         head_sop,
  output logic         head_eop,
  output logic [5:0]   head_empty,
  output logic         head_busy,

  // session lookup request
  output logic         session_lookup_valid,
  output logic [11:0]  session_lookup_index,

  // configuration stream
  output logic         config_valid,
  input  logic         config_ready,
  output logic         config_sop,
  output logic         config_eop,
  output logic [5:0]   config_empty,
  output logic [511:0] config_data,
  input  logic         config_done
);

  localparam int SLICES = 8;

  // Reserve in buffer words: three per word inside the front, plus twelve for the
  // capture register and the three words that can arrive before tm_ready falls,
  // six for the packet being fragmented and four for the assembly pipeline.
  localparam logic [7:0] RESERVE_BASE = 8'd22;
  localparam logic [7:0] RESERVE_STEP = 8'd3;

  // ---------------------------------------------------------------------------
  // Pin capture
  // ---------------------------------------------------------------------------
  // Every pin goes straight into its register. Acceptance is qualified one cycle
  // later with the registered copy of tm_ready, so no gate sits at the pins.
  logic         capture_valid;
  logic         capture_sop;
  logic         capture_eop;
  logic [5:0]   capture_empty;
  logic [511:0] capture_data;
  logic [11:0]  capture_session;
  logic         capture_config;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    capture_valid   <= tm_valid;
    capture_sop     <= tm_sop;
    capture_eop     <= tm_eop;
    capture_empty   <= tm_empty;
    capture_data    <= tm_data;
    capture_session <= tm_session;
    capture_config  <= tm_config;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= tm_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing at capture
  // ---------------------------------------------------------------------------
  // Words outside a packet are dropped, which also discards input up to the
  // next sop after reset or a flush.
  logic in_packet;
  logic packet_config;
  logic keep;
  logic capture_is_config;

  assign keep              = capture_valid & ready_seen & (capture_sop | in_packet) & ~flush;
  assign capture_is_config = capture_sop ? capture_config : packet_config;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      in_packet <= 1'b0;
    end else if (keep) begin
      in_packet <= ~capture_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_config <= 1'b0;
    end else if (keep & capture_sop) begin
      packet_config <= capture_config;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  // Entry 0 is the head whenever the skid holds a word. The count is kept in one
  // copy for control and one copy per 64-bit slice for the data selects.
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_slice [SLICES];
  logic [1:0]   skid_count_next;
  logic [511:0] skid_data [2];
  logic         skid_sop [2];
  logic         skid_eop [2];
  logic [5:0]   skid_empty [2];
  logic [11:0]  skid_session [2];
  logic         skid_config [2];

  logic head_valid;
  logic head_config;
  logic [11:0] head_session;
  logic pop_data;
  logic pop_config;
  logic pop;
  logic config_taken;
  logic config_wait;

  assign head_valid   = (skid_count != 2'd0) | keep;
  assign head_config  = (skid_count != 2'd0) ? skid_config[0] : capture_is_config;
  assign head_sop     = (skid_count != 2'd0) ? skid_sop[0] : capture_sop;
  assign head_eop     = (skid_count != 2'd0) ? skid_eop[0] : capture_eop;
  assign head_empty   = (skid_count != 2'd0) ? skid_empty[0] : capture_empty;
  assign head_session = (skid_count != 2'd0) ? skid_session[0] : capture_session;

  assign pop_data   = advance[8] & head_valid & ~head_config & ~config_wait;
  assign pop_config = config_taken;
  assign pop        = pop_data | pop_config;
  assign head_pop   = pop_data;

  always_comb begin
    skid_count_next = skid_count;
    case (skid_count)
      2'd0: begin
        if (keep & ~pop) begin
          skid_count_next = 2'd1;
        end
      end
      2'd1: begin
        if (keep & ~pop) begin
          skid_count_next = 2'd2;
        end else if (~keep & pop) begin
          skid_count_next = 2'd0;
        end
      end
      default: begin
        if (pop) begin
          skid_count_next = 2'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // the keep attribute stops synthesis from merging the copies
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_count
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst | flush) begin
        skid_count_slice[slice] <= 2'd0;
      end else begin
        skid_count_slice[slice] <= skid_count_next;
      end
    end
  end

  // entry loads
  logic entry0_from_capture;
  logic entry0_from_entry1;
  logic entry1_from_capture;

  assign entry0_from_capture = keep & (((skid_count == 2'd0) & ~pop) | ((skid_count == 2'd1) & pop));
  assign entry0_from_entry1  = (skid_count == 2'd2) & pop;
  assign entry1_from_capture = keep & (skid_count == 2'd1) & ~pop;

  always_ff @(posedge clk) begin
    if (entry0_from_capture) begin
      skid_sop[0]     <= capture_sop;
      skid_eop[0]     <= capture_eop;
      skid_empty[0]   <= capture_empty;
      skid_session[0] <= capture_session;
      skid_config[0]  <= capture_is_config;
    end else if (entry0_from_entry1) begin
      skid_sop[0]     <= skid_sop[1];
      skid_eop[0]     <= skid_eop[1];
      skid_empty[0]   <= skid_empty[1];
      skid_session[0] <= skid_session[1];
      skid_config[0]  <= skid_config[1];
    end
    if (entry1_from_capture) begin
      skid_sop[1]     <= capture_sop;
      skid_eop[1]     <= capture_eop;
      skid_empty[1]   <= capture_empty;
      skid_session[1] <= capture_session;
      skid_config[1]  <= capture_is_config;
    end
  end

  // data per slice, each slice decoding its own copy of the count
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_skid_slice
    logic [1:0] count;
    logic       pop_slice;
    logic       load0_capture;
    logic       load0_entry1;
    logic       load1_capture;

    assign count         = skid_count_slice[slice];
    assign pop_slice     = (advance[slice] & head_valid & ~head_config & ~config_wait) | pop_config;
    assign load0_capture = keep & (((count == 2'd0) & ~pop_slice) | ((count == 2'd1) & pop_slice));
    assign load0_entry1  = (count == 2'd2) & pop_slice;
    assign load1_capture = keep & (count == 2'd1) & ~pop_slice;

    always_ff @(posedge clk) begin
      if (load0_capture) begin
        skid_data[0][511 - 64 * slice -: 64] <= capture_data[511 - 64 * slice -: 64];
      end else if (load0_entry1) begin
        skid_data[0][511 - 64 * slice -: 64] <= skid_data[1][511 - 64 * slice -: 64];
      end
      if (load1_capture) begin
        skid_data[1][511 - 64 * slice -: 64] <= capture_data[511 - 64 * slice -: 64];
      end
    end

    assign head_data[511 - 64 * slice -: 64] = (count != 2'd0) ? skid_data[0][511 - 64 * slice -: 64]
                                                               : capture_data[511 - 64 * slice -: 64];
  end

  // ---------------------------------------------------------------------------
  // Session lookup request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      session_lookup_valid <= 1'b0;
    end else begin
      session_lookup_valid <= pop_data & head_sop;
    end
  end

  always_ff @(posedge clk) begin
    session_lookup_index <= head_session;
  end

  // ---------------------------------------------------------------------------
  // Configuration stream
  // ---------------------------------------------------------------------------
  // A word taken by the handler leaves the head in the following cycle, so
  // config_ready stays off the skid controls. The stream runs at one word every
  // two cycles, which the handler cannot outpace with eight commands a word.
  assign config_valid = head_valid & head_config & ~config_taken & ~config_wait;
  assign config_sop   = head_sop;
  assign config_eop   = head_eop;
  assign config_empty = head_empty;
  assign config_data  = head_data;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      config_taken <= 1'b0;
    end else begin
      config_taken <= config_valid & config_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      config_wait <= 1'b0;
    end else begin
      config_wait <= (config_wait | (config_valid & config_ready & head_eop)) & ~config_done;
    end
  end

  // data word that can still move into the pipeline
  assign head_busy = head_valid & ~head_config & ~config_wait;

  // ---------------------------------------------------------------------------
  // Buffer reserve
  // ---------------------------------------------------------------------------
  logic [7:0] reserve;
  logic [7:0] reserve_next;
  logic       credit_ok;

  always_comb begin
    reserve_next = reserve;
    if (keep) begin
      reserve_next = reserve_next + RESERVE_STEP;
    end
    if (pop_config) begin
      reserve_next = reserve_next - RESERVE_STEP;
    end
    if (window_pop) begin
      reserve_next = reserve_next - RESERVE_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      reserve <= RESERVE_BASE;
    end else begin
      reserve <= reserve_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ok <= 1'b1;
    end else begin
      credit_ok <= buffer_free >= reserve;
    end
  end

  // ---------------------------------------------------------------------------
  // tm_ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (port_block) begin
      tm_ready <= 1'b0;
    end else begin
      tm_ready <= ~bist_hold & ~flush & credit_ok & (skid_count_next == 2'd0);
    end
  end

endmodule
