// =============================================================================
// chilaw_mbist.sv  March C- controller for all sixteen memories
// =============================================================================

module chilaw_mbist
  import chilaw_mtu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          bist_start,
  output logic          bist_done,
  output logic [15:0]   bist_fail,
  output logic [15:0]   bist_select,
  output logic [7:0]    session_bist_ce,
  output logic [7:0]    session_bist_we,
  output logic [63:0]   session_bist_addr,
  output logic [511:0]  session_bist_wd,
  input  logic [511:0]  session_ram_rd,
  output logic [3:0]    clamp_bist_ce,
  output logic [3:0]    clamp_bist_we,
  output logic [31:0]   clamp_bist_addr,
  output logic [255:0]  clamp_bist_wd,
  input  logic [255:0]  clamp_ram_rd,
  output logic [3:0]    buffer_bist_ce,
  output logic [3:0]    buffer_bist_we,
  output logic [23:0]   buffer_bist_addr,
  output logic [1023:0] buffer_bist_wd,
  input  logic [1023:0] buffer_ram_rd
);

  // Memories 0 to 7 are the session table, 8 to 11 the clamp table and 12 to
  // 15 the elastic buffer, which has 64 words.
  localparam int MEMORIES       = MACRO_COUNT;
  localparam int LARGE_MEMORIES = 12;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // ce stays low for at least two cycles on each side of a change of
  // bist_select, so no macro sees an access while its input multiplexers turn.
  typedef enum logic [1:0] {
    MBIST_IDLE,
    MBIST_ENTER,
    MBIST_MARCH,
    MBIST_LEAVE
  } mbist_state_t;

  mbist_state_t state;
  logic [2:0]   wait_count;
  logic [2:0]   element;
  logic [7:0]   address;
  logic         phase;
  logic         selected;
  logic         select_next;
  logic         run_start;

  assign run_start = (state == MBIST_IDLE) & bist_start;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------
  // 0: up w0    1: up r0 w1    2: up r1 w0    3: down r0 w1    4: down r1 w0
  // 5: up r0. Elements 1 to 4 read in phase 0 and write in phase 1. The
  // 64-word memories take part while the address is below 64, so they finish
  // each element early and wait.
  logic       operation_write;
  logic       operation_value;
  logic       operation_down;
  logic       address_done;
  logic       element_done;
  logic       march_done;
  logic [2:0] next_element;
  logic       next_down;

  always_comb begin
    operation_write = (element == 3'd0) | ((element != 3'd5) & phase);
    operation_value = operation_write ? ((element == 3'd1) | (element == 3'd3))
                                      : ((element == 3'd2) | (element == 3'd4));
    operation_down  = (element == 3'd3) | (element == 3'd4);
    address_done    = (element == 3'd0) | (element == 3'd5) | phase;
    element_done    = address_done & (operation_down ? (address == 8'd0) : (address == 8'd255));
    march_done      = element_done & (element == 3'd5);
    next_element    = element + 3'd1;
    next_down       = (next_element == 3'd3) | (next_element == 3'd4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= MBIST_IDLE;
      wait_count <= 3'd0;
      element    <= 3'd0;
      address    <= 8'd0;
      phase      <= 1'b0;
      bist_done  <= 1'b0;
    end
    else begin
      bist_done <= 1'b0;

      case (state)
        MBIST_IDLE: begin
          wait_count <= 3'd0;
          if (run_start) begin
            state <= MBIST_ENTER;
          end
        end

        MBIST_ENTER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            state   <= MBIST_MARCH;
            element <= 3'd0;
            address <= 8'd0;
            phase   <= 1'b0;
          end
        end

        MBIST_MARCH: begin
          wait_count <= 3'd0;
          if (march_done) begin
            state <= MBIST_LEAVE;
          end
          else if (element_done) begin
            element <= next_element;
            address <= next_down ? 8'd255 : 8'd0;
            phase   <= 1'b0;
          end
          else if (address_done) begin
            address <= operation_down ? address - 8'd1 : address + 8'd1;
            phase   <= 1'b0;
          end
          else begin
            phase <= 1'b1;
          end
        end

        // The last read is compared two cycles after the last march cycle
        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd4) begin
            state     <= MBIST_IDLE;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Select turns after two idle cycles on entry and on exit
  always_comb begin
    select_next = selected;
    if ((state == MBIST_ENTER) & (wait_count == 3'd1)) begin
      select_next = 1'b1;
    end
    if ((state == MBIST_LEAVE) & (wait_count == 3'd2)) begin
      select_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= 1'b0;
    end
    else begin
      selected <= select_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation
  // ---------------------------------------------------------------------------
  logic march_active;
  logic small_active;
  logic operation_expect;

  assign march_active = (state == MBIST_MARCH);
  assign small_active = march_active & (address[7:6] == 2'b00);

  always_ff @(posedge clk) begin
    if (march_active) begin
      operation_expect <= operation_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-memory registers and comparators
  // ---------------------------------------------------------------------------
  // Every wrapper input comes from a register copy of its own, and the write
  // data from one copy per 64-bit slice, so that no flop fans out across the
  // macro columns. The copies are named *_copy so that synthesis keeps them.
  // Memory inputs are gathered in flat vectors: memory m below 12 at data bit
  // 64m and address bit 8m, the buffer memories at 768 + 256(m - 12) and
  // 96 + 6(m - 12).
  logic [MEMORIES-1:0] memory_ce;
  logic [MEMORIES-1:0] memory_we;
  logic [119:0]        memory_address;
  logic [1791:0]       memory_wd;
  logic [1791:0]       memory_rd;

  assign memory_rd = {buffer_ram_rd, clamp_ram_rd, session_ram_rd};

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    localparam bit LARGE        = (memory < LARGE_MEMORIES);
    localparam int WIDTH        = LARGE ? 64 : 256;
    localparam int ADDRESS_BITS = LARGE ? 8 : 6;
    localparam int DATA_BASE    = LARGE ? 64 * memory : 768 + 256 * (memory - LARGE_MEMORIES);
    localparam int ADDRESS_BASE = LARGE ? 8 * memory : 96 + 6 * (memory - LARGE_MEMORIES);

    logic                    select_copy;
    logic                    ce_copy;
    logic                    we_copy;
    logic [ADDRESS_BITS-1:0] address_copy;
    logic                    check_copy;
    logic                    expect_copy;
    logic                    mismatch;
    logic                    fail;

    // Operation registers
    always_ff @(posedge clk) begin
      if (rst) begin
        select_copy <= 1'b0;
        ce_copy     <= 1'b0;
        we_copy     <= 1'b0;
      end
      else begin
        select_copy <= select_next;
        ce_copy     <= LARGE ? march_active : small_active;
        we_copy     <= operation_write;
      end
    end

    always_ff @(posedge clk) begin
      if (march_active) begin
        address_copy <= address[ADDRESS_BITS-1:0];
      end
    end

    for (genvar slice = 0; slice < WIDTH / 64; slice++) begin : g_slice
      logic data_copy;

      always_ff @(posedge clk) begin
        if (march_active) begin
          data_copy <= operation_value;
        end
      end

      assign memory_wd[DATA_BASE + 64 * slice +: 64] = {64{data_copy}};
    end

    assign bist_select[memory]                          = select_copy;
    assign memory_ce[memory]                            = ce_copy;
    assign memory_we[memory]                            = we_copy;
    assign memory_address[ADDRESS_BASE +: ADDRESS_BITS] = address_copy;

    // Read data is valid in the cycle after the read, and only then
    always_ff @(posedge clk) begin
      if (rst) begin
        check_copy <= 1'b0;
      end
      else begin
        check_copy <= ce_copy & ~we_copy;
      end
    end

    always_ff @(posedge clk) begin
      expect_copy <= operation_expect;
    end

    assign mismatch = expect_copy ? ~&memory_rd[DATA_BASE +: WIDTH] : |memory_rd[DATA_BASE +: WIDTH];

    // Sticky fail bit, cleared at the start of a run
    always_ff @(posedge clk) begin
      if (rst) begin
        fail <= 1'b0;
      end
      else if (run_start) begin
        fail <= 1'b0;
      end
      else if (check_copy & mismatch) begin
        fail <= 1'b1;
      end
    end

    assign bist_fail[memory] = fail;
  end

  // ---------------------------------------------------------------------------
  // Wrapper inputs
  // ---------------------------------------------------------------------------
  assign session_bist_ce   = memory_ce[7:0];
  assign session_bist_we   = memory_we[7:0];
  assign session_bist_addr = memory_address[63:0];
  assign session_bist_wd   = memory_wd[511:0];
  assign clamp_bist_ce     = memory_ce[11:8];
  assign clamp_bist_we     = memory_we[11:8];
  assign clamp_bist_addr   = memory_address[95:64];
  assign clamp_bist_wd     = memory_wd[767:512];
  assign buffer_bist_ce    = memory_ce[15:12];
  assign buffer_bist_we    = memory_we[15:12];
  assign buffer_bist_addr  = memory_address[119:96];
  assign buffer_bist_wd    = memory_wd[1791:768];

endmodule
