// =============================================================================
// chilaw_mtu.sv  PPPoE session MTU adaptation engine, top level
// =============================================================================

module chilaw_mtu (
  input  logic         clk,
  input  logic         rst_n,

  // Traffic manager
  input  logic         tm_valid,
  output logic         tm_ready,
  input  logic         tm_sop,
  input  logic         tm_eop,
  input  logic [5:0]   tm_empty,
  input  logic [511:0] tm_data,
  input  logic [11:0]  tm_session,
  input  logic         tm_config,

  // MAC transmit
  output logic         mtx_valid,
  input  logic         mtx_ready,
  output logic         mtx_sop,
  output logic         mtx_eop,
  output logic [5:0]   mtx_empty,
  output logic [511:0] mtx_data,
  output logic [2:0]   mtx_tag,

  // MAC receive
  input  logic         mrx_valid,
  output logic         mrx_ready,
  input  logic         mrx_sop,
  input  logic         mrx_eop,
  input  logic [5:0]   mrx_empty,
  input  logic [511:0] mrx_data,

  // Classifier
  output logic         cls_valid,
  input  logic         cls_ready,
  output logic         cls_sop,
  output logic         cls_eop,
  output logic [5:0]   cls_empty,
  output logic [511:0] cls_data,
  output logic [2:0]   cls_tag,

  // Test
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [15:0]  test_scan_in,
  output logic [15:0]  test_scan_out,
  input  logic         test_bist_start,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------
  // Scan insertion after synthesis connects the chains to these ports and
  // replaces the tie-off. test_mode selects the constraint mode alone, because
  // the clock gates open on test_scan_en and traffic runs alike in func and
  // mbist.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        test_mode_unused;
  logic [15:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign test_mode_unused = test_mode;
  assign scan_in_unused   = test_scan_in;
  assign test_scan_out      = 16'h0000;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------
  logic          rst;
  logic          port_block;

  logic          session_lookup_valid;
  logic [11:0]   session_lookup_index;
  logic [31:0]   session_entry;
  logic          clamp_lookup_valid;
  logic [11:0]   clamp_lookup_index;
  logic [15:0]   clamp_entry;

  logic          config_valid;
  logic          config_ready;
  logic          config_sop;
  logic          config_eop;
  logic [5:0]    config_empty;
  logic [511:0]  config_data;
  logic          config_done;

  logic          table_request;
  logic          table_clamp;
  logic          table_write;
  logic [11:0]   table_index;
  logic [31:0]   table_write_data;
  logic          table_grant;
  logic          table_read_valid;
  logic [31:0]   table_read_data;
  logic          table_write_done;

  logic          response_valid;
  logic [63:0]   response_data;
  logic          response_taken;

  logic          buffer_write_valid;
  logic          buffer_write_sop;
  logic          buffer_write_eop;
  logic [5:0]    buffer_write_empty;
  logic [2:0]    buffer_write_tag;
  logic [511:0]  buffer_write_data;
  logic [7:0]    buffer_free;

  logic          bist_hold;
  logic          bist_flush;
  logic          front_empty;
  logic          buffer_empty;
  logic          bist_active;
  logic          bist_window;
  logic [15:0]   bist_select;
  logic          bist_start;
  logic          bist_done;
  logic [15:0]   bist_fail;

  logic          drop_pulse;
  logic          late_pulse;

  // Memory sides: functional, BIST and read data
  logic [7:0]    session_ram_ce;
  logic [7:0]    session_ram_we;
  logic [63:0]   session_ram_addr;
  logic [511:0]  session_ram_wd;
  logic [511:0]  session_ram_rd;
  logic [7:0]    session_bist_ce;
  logic [7:0]    session_bist_we;
  logic [63:0]   session_bist_addr;
  logic [511:0]  session_bist_wd;

  logic [3:0]    clamp_ram_ce;
  logic [3:0]    clamp_ram_we;
  logic [31:0]   clamp_ram_addr;
  logic [255:0]  clamp_ram_wd;
  logic [255:0]  clamp_ram_rd;
  logic [3:0]    clamp_bist_ce;
  logic [3:0]    clamp_bist_we;
  logic [31:0]   clamp_bist_addr;
  logic [255:0]  clamp_bist_wd;

  logic [3:0]    buffer_ram_ce;
  logic [3:0]    buffer_ram_we;
  logic [23:0]   buffer_ram_addr;
  logic [1023:0] buffer_ram_wd;
  logic [1023:0] buffer_ram_rd;
  logic [3:0]    buffer_bist_ce;
  logic [3:0]    buffer_bist_we;
  logic [23:0]   buffer_bist_addr;
  logic [1023:0] buffer_bist_wd;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  chilaw_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .port_block (port_block)
  );

  // ---------------------------------------------------------------------------
  // Downstream
  // ---------------------------------------------------------------------------
  chilaw_dn_front u_dn_front (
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
    .session_lookup_valid (session_lookup_valid),
    .session_lookup_index (session_lookup_index),
    .session_entry        (session_entry),
    .config_valid         (config_valid),
    .config_ready         (config_ready),
    .config_sop           (config_sop),
    .config_eop           (config_eop),
    .config_empty         (config_empty),
    .config_data          (config_data),
    .config_done          (config_done),
    .buffer_write_valid   (buffer_write_valid),
    .buffer_write_sop     (buffer_write_sop),
    .buffer_write_eop     (buffer_write_eop),
    .buffer_write_empty   (buffer_write_empty),
    .buffer_write_tag     (buffer_write_tag),
    .buffer_write_data    (buffer_write_data),
    .buffer_free          (buffer_free),
    .bist_hold            (bist_hold),
    .bist_flush           (bist_flush),
    .front_empty          (front_empty)
  );

  chilaw_elastic_buffer u_buffer (
    .clk                (clk),
    .rst                (rst),
    .port_block         (port_block),
    .buffer_write_valid (buffer_write_valid),
    .buffer_write_sop   (buffer_write_sop),
    .buffer_write_eop   (buffer_write_eop),
    .buffer_write_empty (buffer_write_empty),
    .buffer_write_tag   (buffer_write_tag),
    .buffer_write_data  (buffer_write_data),
    .buffer_free        (buffer_free),
    .mtx_valid          (mtx_valid),
    .mtx_ready          (mtx_ready),
    .mtx_sop            (mtx_sop),
    .mtx_eop            (mtx_eop),
    .mtx_empty          (mtx_empty),
    .mtx_data           (mtx_data),
    .mtx_tag            (mtx_tag),
    .bist_flush         (bist_flush),
    .bist_active        (bist_active),
    .buffer_empty       (buffer_empty),
    .buffer_ram_ce      (buffer_ram_ce),
    .buffer_ram_we      (buffer_ram_we),
    .buffer_ram_addr    (buffer_ram_addr),
    .buffer_ram_wd      (buffer_ram_wd),
    .buffer_ram_rd      (buffer_ram_rd)
  );

  // ---------------------------------------------------------------------------
  // Upstream
  // ---------------------------------------------------------------------------
  // The upstream takes the tag-5 window as its bist_active, because at a pin
  // start the window opens ahead of the run.
  chilaw_upstream u_upstream (
    .clk                (clk),
    .rst                (rst),
    .port_block         (port_block),
    .scan_enable        (test_scan_en),
    .mrx_valid          (mrx_valid),
    .mrx_ready          (mrx_ready),
    .mrx_sop            (mrx_sop),
    .mrx_eop            (mrx_eop),
    .mrx_empty          (mrx_empty),
    .mrx_data           (mrx_data),
    .cls_valid          (cls_valid),
    .cls_ready          (cls_ready),
    .cls_sop            (cls_sop),
    .cls_eop            (cls_eop),
    .cls_empty          (cls_empty),
    .cls_data           (cls_data),
    .cls_tag            (cls_tag),
    .clamp_lookup_valid (clamp_lookup_valid),
    .clamp_lookup_index (clamp_lookup_index),
    .clamp_entry        (clamp_entry),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_taken     (response_taken),
    .bist_active        (bist_window),
    .drop_pulse         (drop_pulse),
    .late_pulse         (late_pulse)
  );

  // ---------------------------------------------------------------------------
  // Configuration and tables
  // ---------------------------------------------------------------------------
  chilaw_config u_config (
    .clk              (clk),
    .rst              (rst),
    .config_valid     (config_valid),
    .config_ready     (config_ready),
    .config_sop       (config_sop),
    .config_eop       (config_eop),
    .config_empty     (config_empty),
    .config_data      (config_data),
    .config_done      (config_done),
    .table_request    (table_request),
    .table_clamp      (table_clamp),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data),
    .table_write_done (table_write_done),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_taken   (response_taken),
    .bist_hold        (bist_hold),
    .bist_flush       (bist_flush),
    .bist_active      (bist_active),
    .bist_window      (bist_window),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .front_empty      (front_empty),
    .buffer_empty     (buffer_empty),
    .test_bist_start  (test_bist_start),
    .test_bist_done   (test_bist_done),
    .test_bist_fail   (test_bist_fail),
    .drop_pulse       (drop_pulse),
    .late_pulse       (late_pulse)
  );

  chilaw_tables u_tables (
    .clk                  (clk),
    .rst                  (rst),
    .session_lookup_valid (session_lookup_valid),
    .session_lookup_index (session_lookup_index),
    .session_entry        (session_entry),
    .clamp_lookup_valid   (clamp_lookup_valid),
    .clamp_lookup_index   (clamp_lookup_index),
    .clamp_entry          (clamp_entry),
    .table_request        (table_request),
    .table_clamp          (table_clamp),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_write_data     (table_write_data),
    .table_grant          (table_grant),
    .table_read_valid     (table_read_valid),
    .table_read_data      (table_read_data),
    .table_write_done     (table_write_done),
    .session_ram_ce       (session_ram_ce),
    .session_ram_we       (session_ram_we),
    .session_ram_addr     (session_ram_addr),
    .session_ram_wd       (session_ram_wd),
    .session_ram_rd       (session_ram_rd),
    .clamp_ram_ce         (clamp_ram_ce),
    .clamp_ram_we         (clamp_ram_we),
    .clamp_ram_addr       (clamp_ram_addr),
    .clamp_ram_wd         (clamp_ram_wd),
    .clamp_ram_rd         (clamp_ram_rd)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  chilaw_mbist u_mbist (
    .clk               (clk),
    .rst               (rst),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_select       (bist_select),
    .session_bist_ce   (session_bist_ce),
    .session_bist_we   (session_bist_we),
    .session_bist_addr (session_bist_addr),
    .session_bist_wd   (session_bist_wd),
    .session_ram_rd    (session_ram_rd),
    .clamp_bist_ce     (clamp_bist_ce),
    .clamp_bist_we     (clamp_bist_we),
    .clamp_bist_addr   (clamp_bist_addr),
    .clamp_bist_wd     (clamp_bist_wd),
    .clamp_ram_rd      (clamp_ram_rd),
    .buffer_bist_ce    (buffer_bist_ce),
    .buffer_bist_we    (buffer_bist_we),
    .buffer_bist_addr  (buffer_bist_addr),
    .buffer_bist_wd    (buffer_bist_wd),
    .buffer_ram_rd     (buffer_ram_rd)
  );

  // ---------------------------------------------------------------------------
  // Session table memories
  // ---------------------------------------------------------------------------
  chilaw_sram_256x64 u_session_ram_0 (
    .clk         (clk),
    .bist_select (bist_select[0]),
    .func_ce     (session_ram_ce[0]),
    .func_we     (session_ram_we[0]),
    .func_addr   (session_ram_addr[7:0]),
    .func_wd     (session_ram_wd[63:0]),
    .bist_ce     (session_bist_ce[0]),
    .bist_we     (session_bist_we[0]),
    .bist_addr   (session_bist_addr[7:0]),
    .bist_wd     (session_bist_wd[63:0]),
    .rd          (session_ram_rd[63:0])
  );

  chilaw_sram_256x64 u_session_ram_1 (
    .clk         (clk),
    .bist_select (bist_select[1]),
    .func_ce     (session_ram_ce[1]),
    .func_we     (session_ram_we[1]),
    .func_addr   (session_ram_addr[15:8]),
    .func_wd     (session_ram_wd[127:64]),
    .bist_ce     (session_bist_ce[1]),
    .bist_we     (session_bist_we[1]),
    .bist_addr   (session_bist_addr[15:8]),
    .bist_wd     (session_bist_wd[127:64]),
    .rd          (session_ram_rd[127:64])
  );

  chilaw_sram_256x64 u_session_ram_2 (
    .clk         (clk),
    .bist_select (bist_select[2]),
    .func_ce     (session_ram_ce[2]),
    .func_we     (session_ram_we[2]),
    .func_addr   (session_ram_addr[23:16]),
    .func_wd     (session_ram_wd[191:128]),
    .bist_ce     (session_bist_ce[2]),
    .bist_we     (session_bist_we[2]),
    .bist_addr   (session_bist_addr[23:16]),
    .bist_wd     (session_bist_wd[191:128]),
    .rd          (session_ram_rd[191:128])
  );

  chilaw_sram_256x64 u_session_ram_3 (
    .clk         (clk),
    .bist_select (bist_select[3]),
    .func_ce     (session_ram_ce[3]),
    .func_we     (session_ram_we[3]),
    .func_addr   (session_ram_addr[31:24]),
    .func_wd     (session_ram_wd[255:192]),
    .bist_ce     (session_bist_ce[3]),
    .bist_we     (session_bist_we[3]),
    .bist_addr   (session_bist_addr[31:24]),
    .bist_wd     (session_bist_wd[255:192]),
    .rd          (session_ram_rd[255:192])
  );

  chilaw_sram_256x64 u_session_ram_4 (
    .clk         (clk),
    .bist_select (bist_select[4]),
    .func_ce     (session_ram_ce[4]),
    .func_we     (session_ram_we[4]),
    .func_addr   (session_ram_addr[39:32]),
    .func_wd     (session_ram_wd[319:256]),
    .bist_ce     (session_bist_ce[4]),
    .bist_we     (session_bist_we[4]),
    .bist_addr   (session_bist_addr[39:32]),
    .bist_wd     (session_bist_wd[319:256]),
    .rd          (session_ram_rd[319:256])
  );

  chilaw_sram_256x64 u_session_ram_5 (
    .clk         (clk),
    .bist_select (bist_select[5]),
    .func_ce     (session_ram_ce[5]),
    .func_we     (session_ram_we[5]),
    .func_addr   (session_ram_addr[47:40]),
    .func_wd     (session_ram_wd[383:320]),
    .bist_ce     (session_bist_ce[5]),
    .bist_we     (session_bist_we[5]),
    .bist_addr   (session_bist_addr[47:40]),
    .bist_wd     (session_bist_wd[383:320]),
    .rd          (session_ram_rd[383:320])
  );

  chilaw_sram_256x64 u_session_ram_6 (
    .clk         (clk),
    .bist_select (bist_select[6]),
    .func_ce     (session_ram_ce[6]),
    .func_we     (session_ram_we[6]),
    .func_addr   (session_ram_addr[55:48]),
    .func_wd     (session_ram_wd[447:384]),
    .bist_ce     (session_bist_ce[6]),
    .bist_we     (session_bist_we[6]),
    .bist_addr   (session_bist_addr[55:48]),
    .bist_wd     (session_bist_wd[447:384]),
    .rd          (session_ram_rd[447:384])
  );

  chilaw_sram_256x64 u_session_ram_7 (
    .clk         (clk),
    .bist_select (bist_select[7]),
    .func_ce     (session_ram_ce[7]),
    .func_we     (session_ram_we[7]),
    .func_addr   (session_ram_addr[63:56]),
    .func_wd     (session_ram_wd[511:448]),
    .bist_ce     (session_bist_ce[7]),
    .bist_we     (session_bist_we[7]),
    .bist_addr   (session_bist_addr[63:56]),
    .bist_wd     (session_bist_wd[511:448]),
    .rd          (session_ram_rd[511:448])
  );

  // ---------------------------------------------------------------------------
  // Clamp table memories
  // ---------------------------------------------------------------------------
  chilaw_sram_256x64 u_clamp_ram_0 (
    .clk         (clk),
    .bist_select (bist_select[8]),
    .func_ce     (clamp_ram_ce[0]),
    .func_we     (clamp_ram_we[0]),
    .func_addr   (clamp_ram_addr[7:0]),
    .func_wd     (clamp_ram_wd[63:0]),
    .bist_ce     (clamp_bist_ce[0]),
    .bist_we     (clamp_bist_we[0]),
    .bist_addr   (clamp_bist_addr[7:0]),
    .bist_wd     (clamp_bist_wd[63:0]),
    .rd          (clamp_ram_rd[63:0])
  );

  chilaw_sram_256x64 u_clamp_ram_1 (
    .clk         (clk),
    .bist_select (bist_select[9]),
    .func_ce     (clamp_ram_ce[1]),
    .func_we     (clamp_ram_we[1]),
    .func_addr   (clamp_ram_addr[15:8]),
    .func_wd     (clamp_ram_wd[127:64]),
    .bist_ce     (clamp_bist_ce[1]),
    .bist_we     (clamp_bist_we[1]),
    .bist_addr   (clamp_bist_addr[15:8]),
    .bist_wd     (clamp_bist_wd[127:64]),
    .rd          (clamp_ram_rd[127:64])
  );

  chilaw_sram_256x64 u_clamp_ram_2 (
    .clk         (clk),
    .bist_select (bist_select[10]),
    .func_ce     (clamp_ram_ce[2]),
    .func_we     (clamp_ram_we[2]),
    .func_addr   (clamp_ram_addr[23:16]),
    .func_wd     (clamp_ram_wd[191:128]),
    .bist_ce     (clamp_bist_ce[2]),
    .bist_we     (clamp_bist_we[2]),
    .bist_addr   (clamp_bist_addr[23:16]),
    .bist_wd     (clamp_bist_wd[191:128]),
    .rd          (clamp_ram_rd[191:128])
  );

  chilaw_sram_256x64 u_clamp_ram_3 (
    .clk         (clk),
    .bist_select (bist_select[11]),
    .func_ce     (clamp_ram_ce[3]),
    .func_we     (clamp_ram_we[3]),
    .func_addr   (clamp_ram_addr[31:24]),
    .func_wd     (clamp_ram_wd[255:192]),
    .bist_ce     (clamp_bist_ce[3]),
    .bist_we     (clamp_bist_we[3]),
    .bist_addr   (clamp_bist_addr[31:24]),
    .bist_wd     (clamp_bist_wd[255:192]),
    .rd          (clamp_ram_rd[255:192])
  );

  // ---------------------------------------------------------------------------
  // Elastic buffer memories
  // ---------------------------------------------------------------------------
  // Memory N belongs to bank N/2. Even N holds bits 511:256, odd N 255:0.
  chilaw_sram_64x256 u_buffer_ram_0 (
    .clk         (clk),
    .bist_select (bist_select[12]),
    .func_ce     (buffer_ram_ce[0]),
    .func_we     (buffer_ram_we[0]),
    .func_addr   (buffer_ram_addr[5:0]),
    .func_wd     (buffer_ram_wd[255:0]),
    .bist_ce     (buffer_bist_ce[0]),
    .bist_we     (buffer_bist_we[0]),
    .bist_addr   (buffer_bist_addr[5:0]),
    .bist_wd     (buffer_bist_wd[255:0]),
    .rd          (buffer_ram_rd[255:0])
  );

  chilaw_sram_64x256 u_buffer_ram_1 (
    .clk         (clk),
    .bist_select (bist_select[13]),
    .func_ce     (buffer_ram_ce[1]),
    .func_we     (buffer_ram_we[1]),
    .func_addr   (buffer_ram_addr[11:6]),
    .func_wd     (buffer_ram_wd[511:256]),
    .bist_ce     (buffer_bist_ce[1]),
    .bist_we     (buffer_bist_we[1]),
    .bist_addr   (buffer_bist_addr[11:6]),
    .bist_wd     (buffer_bist_wd[511:256]),
    .rd          (buffer_ram_rd[511:256])
  );

  chilaw_sram_64x256 u_buffer_ram_2 (
    .clk         (clk),
    .bist_select (bist_select[14]),
    .func_ce     (buffer_ram_ce[2]),
    .func_we     (buffer_ram_we[2]),
    .func_addr   (buffer_ram_addr[17:12]),
    .func_wd     (buffer_ram_wd[767:512]),
    .bist_ce     (buffer_bist_ce[2]),
    .bist_we     (buffer_bist_we[2]),
    .bist_addr   (buffer_bist_addr[17:12]),
    .bist_wd     (buffer_bist_wd[767:512]),
    .rd          (buffer_ram_rd[767:512])
  );

  chilaw_sram_64x256 u_buffer_ram_3 (
    .clk         (clk),
    .bist_select (bist_select[15]),
    .func_ce     (buffer_ram_ce[3]),
    .func_we     (buffer_ram_we[3]),
    .func_addr   (buffer_ram_addr[23:18]),
    .func_wd     (buffer_ram_wd[1023:768]),
    .bist_ce     (buffer_bist_ce[3]),
    .bist_we     (buffer_bist_we[3]),
    .bist_addr   (buffer_bist_addr[23:18]),
    .bist_wd     (buffer_bist_wd[1023:768]),
    .rd          (buffer_ram_rd[1023:768])
  );

endmodule
