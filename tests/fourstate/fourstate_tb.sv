// =============================================================================
// fourstate_tb.sv  Unknown control outputs after a minimum-length reset
// =============================================================================

`timescale 1ns / 1ps

module fourstate_tb;

  // Edges with rst_n high before the reset, edges with rst_n low (the
  // minimum length of the interface specification), idle edges after it,
  // and edges with traffic
  localparam int BEFORE  = 3;
  localparam int IDLE    = 48;
  localparam int TRAFFIC = 64;

  // Diagnosis only: +reset_length=N lengthens the reset
  int reset_length = 4;

  logic          clk;
  logic          rst_n;
  logic          tm_valid;
  logic          tm_ready;
  logic          tm_sop;
  logic          tm_eop;
  logic [5:0]    tm_empty;
  logic [511:0]  tm_data;
  logic [11:0]   tm_session;
  logic          tm_config;
  logic          mtx_valid;
  logic          mtx_ready;
  logic          mtx_sop;
  logic          mtx_eop;
  logic [5:0]    mtx_empty;
  logic [511:0]  mtx_data;
  logic [2:0]    mtx_tag;
  logic          mrx_valid;
  logic          mrx_ready;
  logic          mrx_sop;
  logic          mrx_eop;
  logic [5:0]    mrx_empty;
  logic [511:0]  mrx_data;
  logic          cls_valid;
  logic          cls_ready;
  logic          cls_sop;
  logic          cls_eop;
  logic [5:0]    cls_empty;
  logic [511:0]  cls_data;
  logic [2:0]    cls_tag;
  logic          test_mode;
  logic          test_scan_en;
  logic [15:0]   test_scan_in;
  logic [15:0]   test_scan_out;
  logic          test_bist_start;
  logic          test_bist_done;
  logic          test_bist_fail;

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

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // Handshakes are defined from edge 3 of the reset, the rest from edge 4,
  // when the logic is held in reset. Tags count only while their valid is 1.
  localparam int OUTPUTS = 12;

  string names [OUTPUTS] = '{"tm_ready", "mrx_ready", "mtx_valid", "cls_valid", "mtx_sop", "mtx_eop",
                             "cls_sop", "cls_eop", "test_bist_done", "test_bist_fail", "mtx_tag",
                             "cls_tag"};
  int    defined_from [OUTPUTS] = '{3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4};

  int         checks     [OUTPUTS];
  int         misses     [OUTPUTS];
  logic [7:0] tags_seen  [OUTPUTS];
  string      first_miss [OUTPUTS];

  function automatic logic unknown(input int index);
    case (index)
      0:       return (^tm_ready) === 1'bx;
      1:       return (^mrx_ready) === 1'bx;
      2:       return (^mtx_valid) === 1'bx;
      3:       return (^cls_valid) === 1'bx;
      4:       return (^mtx_sop) === 1'bx;
      5:       return (^mtx_eop) === 1'bx;
      6:       return (^cls_sop) === 1'bx;
      7:       return (^cls_eop) === 1'bx;
      8:       return (^test_bist_done) === 1'bx;
      9:       return (^test_bist_fail) === 1'bx;
      10:      return (^mtx_tag) === 1'bx;
      default: return (^cls_tag) === 1'bx;
    endcase
  endfunction

  function automatic logic valid_high(input int index);
    return (index == 10) ? (mtx_valid !== 1'b0) : (cls_valid !== 1'b0);
  endfunction

  function automatic string value(input int index);
    case (index)
      0:       return $sformatf("%b", tm_ready);
      1:       return $sformatf("%b", mrx_ready);
      2:       return $sformatf("%b", mtx_valid);
      3:       return $sformatf("%b", cls_valid);
      4:       return $sformatf("%b", mtx_sop);
      5:       return $sformatf("%b", mtx_eop);
      6:       return $sformatf("%b", cls_sop);
      7:       return $sformatf("%b", cls_eop);
      8:       return $sformatf("%b", test_bist_done);
      9:       return $sformatf("%b", test_bist_fail);
      10:      return $sformatf("%b with mtx_valid %b", mtx_tag, mtx_valid);
      default: return $sformatf("%b with cls_valid %b", cls_tag, cls_valid);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic after the idle window
  // ---------------------------------------------------------------------------
  // One configuration packet writes session 5 (valid, MRU 1500), a packet of
  // Ethertype 0x8847 follows on that session, and the MAC sends one frame of
  // Ethertype 0x0800. The tags are then checked while their valid is 1.
  localparam int TM_WORDS = 2;

  logic [511:0] tm_words   [TM_WORDS];
  logic         tm_configs [TM_WORDS];
  logic [5:0]   tm_empties [TM_WORDS];
  logic [511:0] mrx_word;

  initial begin
    tm_words[0]   = {8'h02, 8'h01, 16'h0005, 16'h1234, 14'd1500, 2'b11, 448'h0};
    tm_configs[0] = 1'b1;
    tm_empties[0] = 6'd56;
    tm_words[1]   = {48'h02_00_00_00_00_01, 48'h02_00_00_00_00_02, 16'h8847, 400'h0};
    tm_configs[1] = 1'b0;
    tm_empties[1] = 6'd0;
    mrx_word      = {48'h02_00_00_00_00_03, 48'h02_00_00_00_00_04, 16'h0800, 8'h45, 392'h0};
  end

  // ---------------------------------------------------------------------------
  // Reset, idle ports and traffic
  // ---------------------------------------------------------------------------
  // Edge n of the reset is the n-th rising edge of clk that samples rst_n low.
  // Inputs change and outputs are sampled with clk low.
  int   reset_edge;
  int   release_edge;
  int   tm_index;
  int   failed;
  logic tm_accepted;

  initial begin
    clk             = 1'b0;
    rst_n           = 1'b1;
    tm_valid        = 1'b0;
    tm_sop          = 1'b0;
    tm_eop          = 1'b0;
    tm_empty        = '0;
    tm_data         = '0;
    tm_session      = '0;
    tm_config       = 1'b0;
    mtx_ready       = 1'b1;
    mrx_valid       = 1'b0;
    mrx_sop         = 1'b0;
    mrx_eop         = 1'b0;
    mrx_empty       = '0;
    mrx_data        = '0;
    cls_ready       = 1'b1;
    test_mode       = 1'b0;
    test_scan_en    = 1'b0;
    test_scan_in    = '0;
    test_bist_start = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      first_miss[index] = "";
      tags_seen[index]  = '0;
    end

    if ($value$plusargs("reset_length=%d", reset_length)) begin
      $display("NOTE reset held for %0d cycles instead of the specified 4", reset_length);
    end
    reset_edge   = 0;
    release_edge = 0;
    tm_index     = 0;
    for (int cycle = 1; cycle <= BEFORE + reset_length + IDLE + TRAFFIC; cycle++) begin
      rst_n = !(cycle > BEFORE && cycle <= BEFORE + reset_length);

      tm_valid   = (cycle > BEFORE + reset_length + IDLE) && (tm_index < TM_WORDS);
      tm_sop     = tm_valid;
      tm_eop     = tm_valid;
      tm_empty   = tm_valid ? tm_empties[tm_index] : '0;
      tm_data    = tm_valid ? tm_words[tm_index] : '0;
      tm_config  = tm_valid ? tm_configs[tm_index] : 1'b0;
      tm_session = tm_valid ? 12'd5 : '0;
      mrx_valid  = (cycle == BEFORE + reset_length + IDLE + 1);
      mrx_sop    = mrx_valid;
      mrx_eop    = mrx_valid;
      mrx_data   = mrx_valid ? mrx_word : '0;

      #5;
      tm_accepted = tm_valid && tm_ready;
      clk = 1'b1;
      if (!rst_n) begin
        reset_edge++;
      end else if (reset_edge > 0) begin
        release_edge++;
      end
      if (tm_accepted) begin
        tm_index++;
      end
      #5 clk = 1'b0;

      for (int index = 0; index < OUTPUTS; index++) begin
        if (reset_edge >= defined_from[index] && (index < 10 || valid_high(index))) begin
          checks[index]++;
          if (unknown(index)) begin
            if (misses[index] == 0) begin
              if (release_edge > 0) begin
                first_miss[index] = $sformatf("%s after release edge %0d", value(index), release_edge);
              end else begin
                first_miss[index] = $sformatf("%s after reset edge %0d", value(index), reset_edge);
              end
            end
            misses[index]++;
          end else if (index == 10) begin
            tags_seen[index][mtx_tag] = 1'b1;
          end else if (index == 11) begin
            tags_seen[index][cls_tag] = 1'b1;
          end
        end
      end
    end

    // ---------------------------------------------------------------------------
    // Verdict
    // ---------------------------------------------------------------------------
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checks[index] == 0 || misses[index] > 0) begin
        failed++;
        $display("FAIL %-15s unknown in %0d of %0d cycles checked, first %s", names[index], misses[index],
                 checks[index], first_miss[index]);
      end else if (index < 10) begin
        $display("PASS %-15s known in all %0d cycles from reset edge %0d", names[index], checks[index],
                 defined_from[index]);
      end else begin
        $display("PASS %-15s known in all %0d cycles with its valid high, tags seen %b (bit per tag)",
                 names[index], checks[index], tags_seen[index]);
      end
    end
    if (tm_index != TM_WORDS) begin
      failed++;
      $display("FAIL traffic: %0d of %0d words accepted on tm_*", tm_index, TM_WORDS);
    end
    if (failed == 0) begin
      $display("PASS fourstate: %0d control outputs known after a %0d-cycle reset, %0d idle and %0d traffic cycles",
               OUTPUTS, reset_length, IDLE, TRAFFIC);
    end else begin
      $display("FAIL fourstate: %0d failures after a %0d-cycle reset, %0d idle and %0d traffic cycles",
               failed, reset_length, IDLE, TRAFFIC);
    end
    $finish;
  end

endmodule
