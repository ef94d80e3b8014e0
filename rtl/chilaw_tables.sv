// =============================================================================
// chilaw_tables.sv  Session and clamp table access
// =============================================================================

module chilaw_tables (
  input  logic         clk,
  input  logic         rst,
  input  logic         session_lookup_valid,
  input  logic [11:0]  session_lookup_index,
  output logic [31:0]  session_entry,
  input  logic         clamp_lookup_valid,
  input  logic [11:0]  clamp_lookup_index,
  output logic [15:0]  clamp_entry,
  input  logic         table_request,
  input  logic         table_clamp,
  input  logic         table_write,
  input  logic [11:0]  table_index,
  input  logic [31:0]  table_write_data,
  output logic         table_grant,
  output logic         table_read_valid,
  output logic [31:0]  table_read_data,
  output logic         table_write_done,
  output logic [7:0]   session_ram_ce,
  output logic [7:0]   session_ram_we,
  output logic [63:0]  session_ram_addr,
  output logic [511:0] session_ram_wd,
  input  logic [511:0] session_ram_rd,
  output logic [3:0]   clamp_ram_ce,
  output logic [3:0]   clamp_ram_we,
  output logic [31:0]  clamp_ram_addr,
  output logic [255:0] clamp_ram_wd,
  input  logic [255:0] clamp_ram_rd
);

  // ---------------------------------------------------------------------------
  // Configuration access sequence
  // ---------------------------------------------------------------------------
  // A write reads the 64-bit word, merges the entry into it at the third
  // cycle and writes it back. Every access of the sequence waits for a cycle
  // without a lookup on its table.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_MERGE,
    ACCESS_WRITE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;

  logic table_lookup_busy;
  logic config_read_issue;
  logic merge_read_issue;
  logic write_issue;
  logic merge_ready;
  logic session_stage3_merge;
  logic clamp_stage3_merge;

  assign table_lookup_busy = table_clamp ? clamp_lookup_valid : session_lookup_valid;
  assign merge_ready       = session_stage3_merge | clamp_stage3_merge;

  assign config_read_issue = (access_state == ACCESS_IDLE) & table_request & ~table_write & ~table_lookup_busy;
  assign merge_read_issue  = (access_state == ACCESS_IDLE) & table_request & table_write & ~table_lookup_busy;
  assign write_issue       = (((access_state == ACCESS_MERGE) & merge_ready) | (access_state == ACCESS_WRITE))
                             & ~table_lookup_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end
    else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (merge_read_issue) begin
            access_state <= ACCESS_MERGE;
          end
        end
        ACCESS_MERGE: begin
          if (write_issue) begin
            access_state <= ACCESS_DONE;
          end
          else if (merge_ready) begin
            access_state <= ACCESS_WRITE;
          end
        end
        ACCESS_WRITE: begin
          if (write_issue) begin
            access_state <= ACCESS_DONE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // The word is written at the edge that ends the grant cycle
  assign table_write_done = (access_state == ACCESS_DONE);
  assign table_grant      = config_read_issue | table_write_done;

  // ---------------------------------------------------------------------------
  // Session table issue
  // ---------------------------------------------------------------------------
  logic        session_config_issue;
  logic        session_issue;
  logic        session_issue_write;
  logic [11:0] session_issue_index;

  assign session_config_issue = ~table_clamp & (config_read_issue | merge_read_issue | write_issue);
  assign session_issue        = session_lookup_valid | session_config_issue;
  assign session_issue_write  = ~table_clamp & write_issue;
  assign session_issue_index  = session_lookup_valid ? session_lookup_index : table_index;

  // Macro control
  always_ff @(posedge clk) begin
    if (rst) begin
      session_ram_ce <= '0;
      session_ram_we <= '0;
    end
    else begin
      for (int macro = 0; macro < 8; macro++) begin
        session_ram_ce[macro] <= session_issue & (session_issue_index[11:9] == 3'(macro));
        session_ram_we[macro] <= session_issue_write & (session_issue_index[11:9] == 3'(macro));
      end
    end
  end

  // Address, one register copy per macro, named *_copy so that synthesis
  // keeps the copies apart
  for (genvar macro = 0; macro < 8; macro++) begin : g_session_address
    logic [7:0] address_copy;

    always_ff @(posedge clk) begin
      if (session_issue) begin
        address_copy <= session_issue_index[8:1];
      end
    end

    assign session_ram_addr[8 * macro +: 8] = address_copy;
  end

  // ---------------------------------------------------------------------------
  // Session table pipeline
  // ---------------------------------------------------------------------------
  logic       session_stage1_read;
  logic       session_stage1_merge;
  logic [2:0] session_stage1_macro;
  logic       session_stage1_half;
  logic       session_stage2_read;
  logic       session_stage2_merge;
  logic [2:0] session_stage2_macro;
  logic       session_stage2_half;
  logic       session_stage3_read;
  logic [2:0] session_stage3_macro;
  logic       session_stage3_half;
  logic [7:0] session_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      session_stage1_read  <= 1'b0;
      session_stage1_merge <= 1'b0;
      session_stage2_read  <= 1'b0;
      session_stage2_merge <= 1'b0;
      session_stage3_read  <= 1'b0;
      session_stage3_merge <= 1'b0;
      session_read_pending <= '0;
    end
    else begin
      session_stage1_read  <= ~table_clamp & config_read_issue;
      session_stage1_merge <= ~table_clamp & merge_read_issue;
      session_stage2_read  <= session_stage1_read;
      session_stage2_merge <= session_stage1_merge;
      session_stage3_read  <= session_stage2_read;
      session_stage3_merge <= session_stage2_merge;
      session_read_pending <= session_ram_ce & ~session_ram_we;
    end
  end

  always_ff @(posedge clk) begin
    session_stage1_macro <= session_issue_index[11:9];
    session_stage1_half  <= session_issue_index[0];
    session_stage2_macro <= session_stage1_macro;
    session_stage2_half  <= session_stage1_half;
    session_stage3_macro <= session_stage2_macro;
    session_stage3_half  <= session_stage2_half;
  end

  // Read registers, loaded only in the cycle after a read
  logic [63:0] session_read [8];

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      if (session_read_pending[macro]) begin
        session_read[macro] <= session_ram_rd[64 * macro +: 64];
      end
    end
  end

  // Entry select
  logic [63:0] session_word;

  always_comb begin
    session_word  = session_read[session_stage3_macro];
    session_entry = session_stage3_half ? session_word[63:32] : session_word[31:0];
  end

  // Merge into the write register of the macro that was read
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      if (session_stage3_merge & (session_stage3_macro == 3'(macro))) begin
        if (session_stage3_half) begin
          session_ram_wd[64 * macro +: 64] <= {table_write_data, session_read[macro][31:0]};
        end
        else begin
          session_ram_wd[64 * macro +: 64] <= {session_read[macro][63:32], table_write_data};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clamp table issue
  // ---------------------------------------------------------------------------
  logic        clamp_config_issue;
  logic        clamp_issue;
  logic        clamp_issue_write;
  logic [11:0] clamp_issue_index;

  assign clamp_config_issue = table_clamp & (config_read_issue | merge_read_issue | write_issue);
  assign clamp_issue        = clamp_lookup_valid | clamp_config_issue;
  assign clamp_issue_write  = table_clamp & write_issue;
  assign clamp_issue_index  = clamp_lookup_valid ? clamp_lookup_index : table_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_ram_ce <= '0;
      clamp_ram_we <= '0;
    end
    else begin
      for (int macro = 0; macro < 4; macro++) begin
        clamp_ram_ce[macro] <= clamp_issue & (clamp_issue_index[11:10] == 2'(macro));
        clamp_ram_we[macro] <= clamp_issue_write & (clamp_issue_index[11:10] == 2'(macro));
      end
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_clamp_address
    logic [7:0] address_copy;

    always_ff @(posedge clk) begin
      if (clamp_issue) begin
        address_copy <= clamp_issue_index[9:2];
      end
    end

    assign clamp_ram_addr[8 * macro +: 8] = address_copy;
  end

  // ---------------------------------------------------------------------------
  // Clamp table pipeline
  // ---------------------------------------------------------------------------
  logic       clamp_stage1_read;
  logic       clamp_stage1_merge;
  logic [1:0] clamp_stage1_macro;
  logic [1:0] clamp_stage1_quarter;
  logic       clamp_stage2_read;
  logic       clamp_stage2_merge;
  logic [1:0] clamp_stage2_macro;
  logic [1:0] clamp_stage2_quarter;
  logic       clamp_stage3_read;
  logic [1:0] clamp_stage3_macro;
  logic [1:0] clamp_stage3_quarter;
  logic [3:0] clamp_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_stage1_read  <= 1'b0;
      clamp_stage1_merge <= 1'b0;
      clamp_stage2_read  <= 1'b0;
      clamp_stage2_merge <= 1'b0;
      clamp_stage3_read  <= 1'b0;
      clamp_stage3_merge <= 1'b0;
      clamp_read_pending <= '0;
    end
    else begin
      clamp_stage1_read  <= table_clamp & config_read_issue;
      clamp_stage1_merge <= table_clamp & merge_read_issue;
      clamp_stage2_read  <= clamp_stage1_read;
      clamp_stage2_merge <= clamp_stage1_merge;
      clamp_stage3_read  <= clamp_stage2_read;
      clamp_stage3_merge <= clamp_stage2_merge;
      clamp_read_pending <= clamp_ram_ce & ~clamp_ram_we;
    end
  end

  always_ff @(posedge clk) begin
    clamp_stage1_macro   <= clamp_issue_index[11:10];
    clamp_stage1_quarter <= clamp_issue_index[1:0];
    clamp_stage2_macro   <= clamp_stage1_macro;
    clamp_stage2_quarter <= clamp_stage1_quarter;
    clamp_stage3_macro   <= clamp_stage2_macro;
    clamp_stage3_quarter <= clamp_stage2_quarter;
  end

  // Read registers
  logic [63:0] clamp_read [4];

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (clamp_read_pending[macro]) begin
        clamp_read[macro] <= clamp_ram_rd[64 * macro +: 64];
      end
    end
  end

  // Entry select
  logic [63:0] clamp_word;

  always_comb begin
    clamp_word  = clamp_read[clamp_stage3_macro];
    clamp_entry = clamp_word[16 * clamp_stage3_quarter +: 16];
  end

  // Merge
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (clamp_stage3_merge & (clamp_stage3_macro == 2'(macro))) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          if (clamp_stage3_quarter == 2'(quarter)) begin
            clamp_ram_wd[64 * macro + 16 * quarter +: 16] <= table_write_data[15:0];
          end
          else begin
            clamp_ram_wd[64 * macro + 16 * quarter +: 16] <= clamp_read[macro][16 * quarter +: 16];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration read data
  // ---------------------------------------------------------------------------
  assign table_read_valid = session_stage3_read | clamp_stage3_read;
  assign table_read_data  = clamp_stage3_read ? {16'h0000, clamp_entry} : session_entry;

endmodule
