// =============================================================================
// chilaw_mtu_pkg.sv  Shared constants of the MTU engine
// =============================================================================

package chilaw_mtu_pkg;

  // ---------------------------------------------------------------------------
  // Bus
  // ---------------------------------------------------------------------------
  localparam int BUS_BYTES = 64;
  localparam int BUS_BITS  = 512;

  // ---------------------------------------------------------------------------
  // Ethertypes and PPP protocols
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ETHERTYPE_IPV4      = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6      = 16'h86dd;
  localparam logic [15:0] ETHERTYPE_DISCOVERY = 16'h8863;
  localparam logic [15:0] ETHERTYPE_SESSION   = 16'h8864;
  localparam logic [15:0] PPP_IPV4            = 16'h0021;
  localparam logic [15:0] PPP_IPV6            = 16'h0057;
  localparam logic [7:0]  PPPOE_VERSION_TYPE  = 8'h11;

  // ---------------------------------------------------------------------------
  // Transmit tags (mtx_tag)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] MTX_TAG_NORMAL    = 3'd0;
  localparam logic [2:0] MTX_TAG_NO_FRAG   = 3'd1;
  localparam logic [2:0] MTX_TAG_IPV6_BIG  = 3'd2;
  localparam logic [2:0] MTX_TAG_NOT_IP    = 3'd3;
  localparam logic [2:0] MTX_TAG_INVALID   = 3'd4;
  localparam logic [2:0] MTX_TAG_MALFORMED = 3'd5;
  localparam logic [2:0] MTX_TAG_ABORTED   = 3'd7;

  // ---------------------------------------------------------------------------
  // Classifier tags (cls_tag)
  // ---------------------------------------------------------------------------
  localparam logic [2:0] CLS_TAG_NORMAL    = 3'd0;
  localparam logic [2:0] CLS_TAG_EXCEPTION = 3'd1;
  localparam logic [2:0] CLS_TAG_DISCOVERY = 3'd2;
  localparam logic [2:0] CLS_TAG_CONTROL   = 3'd3;
  localparam logic [2:0] CLS_TAG_NOT_PPPOE = 3'd4;
  localparam logic [2:0] CLS_TAG_BIST      = 3'd5;
  localparam logic [2:0] CLS_TAG_RESPONSE  = 3'd6;

  // ---------------------------------------------------------------------------
  // Configuration commands
  // ---------------------------------------------------------------------------
  localparam logic [7:0] OP_NOP           = 8'h00;
  localparam logic [7:0] OP_SESSION_READ  = 8'h01;
  localparam logic [7:0] OP_SESSION_WRITE = 8'h02;
  localparam logic [7:0] OP_CLAMP_READ    = 8'h03;
  localparam logic [7:0] OP_CLAMP_WRITE   = 8'h04;
  localparam logic [7:0] OP_BIST_START    = 8'h05;
  localparam logic [7:0] OP_STATUS_READ   = 8'h06;

  localparam logic [7:0] STATUS_OK      = 8'h00;
  localparam logic [7:0] STATUS_REFUSED = 8'h01;
  localparam logic [7:0] STATUS_BUSY    = 8'h02;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h03;

  localparam logic [11:0] STATUS_INDEX_DROPS = 12'd0;
  localparam logic [11:0] STATUS_INDEX_LATE  = 12'd1;
  localparam logic [11:0] STATUS_INDEX_BIST  = 12'd2;

  // ---------------------------------------------------------------------------
  // Table entries
  // ---------------------------------------------------------------------------
  localparam int MRU_MINIMUM = 68;

  localparam int SESSION_LOOKUP_LATENCY = 3;
  localparam int CLAMP_LOOKUP_LATENCY   = 3;

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  localparam int BIST_DRAIN_CYCLES = 256;
  localparam int MACRO_COUNT       = 16;

endpackage
