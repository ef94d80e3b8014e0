// =============================================================================
// chilaw_config.sv  Configuration commands, status counters and BIST start
// =============================================================================

module chilaw_config
  import chilaw_mtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         config_valid,
  output logic         config_ready,
  // Every word continues the packet until config_eop, so the start flag
  // carries nothing that the handler needs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         config_sop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         config_eop,
  input  logic [5:0]   config_empty,
  input  logic [511:0] config_data,
  output logic         config_done,
  output logic         table_request,
  output logic         table_clamp,
  output logic         table_write,
  output logic [11:0]  table_index,
  output logic [31:0]  table_write_data,
  input  logic         table_grant,
  input  logic         table_read_valid,
  input  logic [31:0]  table_read_data,
  input  logic         table_write_done,
  output logic         response_valid,
  output logic [63:0]  response_data,
  input  logic         response_taken,
  output logic         bist_hold,
  output logic         bist_flush,
  output logic         bist_active,
  output logic         bist_window,
  output logic         bist_start,
  input  logic         bist_done,
  input  logic [15:0]  bist_fail,
  input  logic         front_empty,
  input  logic         buffer_empty,
  input  logic         test_bist_start,
  output logic         test_bist_done,
  output logic         test_bist_fail,
  input  logic         drop_pulse,
  input  logic         late_pulse
);

  // Input and output delays that the front and the buffer need before their
  // empty flags can be trusted after bist_hold or bist_flush
  localparam int HOLD_CYCLES   = 4;
  localparam int SETTLE_CYCLES = 4;

  // ---------------------------------------------------------------------------
  // State declarations
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    COMMAND_FETCH,
    COMMAND_DECODE,
    COMMAND_TABLE,
    COMMAND_READ,
    COMMAND_BIST,
    COMMAND_RESPOND
  } command_state_t;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_PIN_HOLD,
    BIST_PIN_WAIT,
    BIST_LAUNCH,
    BIST_RUN
  } bist_state_t;

  command_state_t command_state;
  bist_state_t    bist_state;
  logic           bist_by_command;
  logic           pin_sample;
  logic           pin_previous;
  logic           pin_start;
  logic           pin_sequence;
  logic           pin_accept;
  logic           command_accept;
  logic           bist_command_end;
  logic           bist_command_busy;
  logic           tables_idle;
  logic [8:0]     bist_count;

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------
  logic         word_valid;
  logic [511:0] word_data;
  logic [3:0]   word_count;
  logic         word_eop;
  logic [2:0]   command_index;
  logic [3:0]   load_count;
  logic         fetch;
  logic         fetch_last_of_word;

  assign config_ready = ~word_valid & ~pin_sequence;

  // Whole commands of the word; bytes behind the last one are ignored
  assign load_count = config_eop ? (4'd8 - {1'b0, config_empty[5:3]} - {3'b000, |config_empty[2:0]}) : 4'd8;

  assign fetch              = (command_state == COMMAND_FETCH) & word_valid;
  assign fetch_last_of_word = ({1'b0, command_index} + 4'd1 >= word_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end
    else if (pin_accept) begin
      word_valid <= 1'b0;
    end
    else if (config_valid & config_ready) begin
      word_valid <= 1'b1;
    end
    else if (fetch & fetch_last_of_word) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid & config_ready) begin
      word_data     <= config_data;
      word_count    <= load_count;
      word_eop      <= config_eop;
      command_index <= 3'd0;
    end
    else if (fetch) begin
      command_index <= command_index + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Command sequencer
  // ---------------------------------------------------------------------------
  logic        command_last;
  logic [7:0]  command_opcode;
  logic [7:0]  command_sequence;
  logic [11:0] command_entry;
  logic [31:0] command_value;
  logic [7:0]  result_status;
  logic [31:0] result_data;
  logic        mru_refused;
  logic [31:0] drop_count;
  logic [31:0] late_count;
  logic [15:0] fail_bits;
  logic [31:0] status_word;

  assign mru_refused = command_value[1] & (command_value[15:2] < 14'(MRU_MINIMUM));

  always_comb begin
    case (command_entry)
      STATUS_INDEX_DROPS: status_word = drop_count;
      STATUS_INDEX_LATE:  status_word = late_count;
      STATUS_INDEX_BIST:  status_word = {15'h0000, test_bist_done, fail_bits};
      default:            status_word = 32'h0000_0000;
    endcase
  end

  // Command register. Index bits 15:12 are not kept.
  always_ff @(posedge clk) begin
    if (fetch & (word_count != 4'd0)) begin
      command_opcode   <= word_data[511 - 64 * command_index -: 8];
      command_sequence <= word_data[503 - 64 * command_index -: 8];
      command_entry    <= word_data[491 - 64 * command_index -: 12];
      command_value    <= word_data[479 - 64 * command_index -: 32];
    end
  end

  assign table_index      = command_entry;
  assign table_write_data = command_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_state <= COMMAND_FETCH;
      command_last  <= 1'b0;
      table_request <= 1'b0;
      table_clamp   <= 1'b0;
      table_write   <= 1'b0;
      config_done   <= 1'b0;
    end
    else begin
      config_done <= 1'b0;

      case (command_state)
        COMMAND_FETCH: begin
          if (fetch & (word_count == 4'd0)) begin
            config_done <= word_eop;
          end
          else if (fetch) begin
            command_last  <= word_eop & fetch_last_of_word;
            command_state <= COMMAND_DECODE;
          end
        end

        COMMAND_DECODE: begin
          case (command_opcode)
            OP_NOP: begin
              config_done   <= command_last;
              command_state <= COMMAND_FETCH;
            end
            OP_SESSION_READ, OP_CLAMP_READ: begin
              table_request <= 1'b1;
              table_clamp   <= (command_opcode == OP_CLAMP_READ);
              table_write   <= 1'b0;
              command_state <= COMMAND_TABLE;
            end
            OP_SESSION_WRITE: begin
              if (mru_refused) begin
                command_state <= COMMAND_RESPOND;
              end
              else begin
                table_request <= 1'b1;
                table_clamp   <= 1'b0;
                table_write   <= 1'b1;
                command_state <= COMMAND_TABLE;
              end
            end
            OP_CLAMP_WRITE: begin
              table_request <= 1'b1;
              table_clamp   <= 1'b1;
              table_write   <= 1'b1;
              command_state <= COMMAND_TABLE;
            end
            OP_BIST_START: begin
              command_state <= COMMAND_BIST;
            end
            default: begin
              command_state <= COMMAND_RESPOND;
            end
          endcase
        end

        COMMAND_TABLE: begin
          if (table_grant) begin
            table_request <= 1'b0;
          end
          if (table_write & table_write_done) begin
            command_state <= COMMAND_RESPOND;
          end
          else if (~table_write & table_grant) begin
            command_state <= COMMAND_READ;
          end
        end

        COMMAND_READ: begin
          if (table_read_valid) begin
            command_state <= COMMAND_RESPOND;
          end
        end

        COMMAND_BIST: begin
          if (bist_command_end | bist_command_busy) begin
            command_state <= COMMAND_RESPOND;
          end
        end

        default: begin
          if (~response_valid) begin
            config_done   <= command_last;
            command_state <= COMMAND_FETCH;
          end
        end
      endcase

      // A pin start drops the packet, so its end is never reported
      if (pin_accept) begin
        command_last <= 1'b0;
      end
    end
  end

  // Result of the command
  always_ff @(posedge clk) begin
    if (command_state == COMMAND_DECODE) begin
      result_data <= 32'h0000_0000;
      case (command_opcode)
        OP_SESSION_READ, OP_CLAMP_READ, OP_CLAMP_WRITE, OP_BIST_START: begin
          result_status <= STATUS_OK;
        end
        OP_SESSION_WRITE: begin
          result_status <= mru_refused ? STATUS_REFUSED : STATUS_OK;
        end
        OP_STATUS_READ: begin
          result_status <= STATUS_OK;
          result_data   <= status_word;
        end
        default: begin
          result_status <= STATUS_UNKNOWN;
        end
      endcase
    end
    else if ((command_state == COMMAND_READ) & table_read_valid) begin
      result_data <= table_read_data;
    end
    else if ((command_state == COMMAND_BIST) & bist_command_busy) begin
      result_status <= STATUS_BUSY;
    end
    else if ((command_state == COMMAND_BIST) & bist_command_end) begin
      result_status <= (bist_state == BIST_DRAIN) ? STATUS_BUSY : STATUS_OK;
      result_data   <= (bist_state == BIST_DRAIN) ? 32'h0000_0000 : {16'h0000, bist_fail};
    end
  end

  // ---------------------------------------------------------------------------
  // Response buffer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end
    else if ((command_state == COMMAND_RESPOND) & ~response_valid) begin
      response_valid <= 1'b1;
    end
    else if (response_taken) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((command_state == COMMAND_RESPOND) & ~response_valid) begin
      response_data <= {command_opcode, command_sequence, result_status, 8'h00, result_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 32'h0000_0000;
      late_count <= 32'h0000_0000;
    end
    else begin
      if (drop_pulse) begin
        drop_count <= drop_count + 32'd1;
      end
      if (late_pulse) begin
        late_count <= late_count + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST start sequence
  // ---------------------------------------------------------------------------
  // A command start drains the engine to the MAC within BIST_DRAIN_CYCLES or
  // answers busy. A pin start flushes the engine and does not wait for the
  // MAC, because the held mtx word and the closing word sit in the output
  // register, not in a memory. It waits only for a table access of the
  // command in progress, which takes a few cycles once the front is held and
  // the clamp lookups have stopped. Upstream frames pass unclamped with tag 5
  // while bist_window is high. It rises once the flush has settled, whether or
  // not the launch waits, or at the launch of a command start, and falls at the
  // end of the run.
  // The pin starts a run on a rising edge only. It reads as high through
  // reset, so a pin held high across reset or past the end of a run starts
  // nothing until it has been seen low.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_sample   <= 1'b1;
      pin_previous <= 1'b1;
    end
    else begin
      pin_sample   <= test_bist_start;
      pin_previous <= pin_sample;
    end
  end

  assign pin_start = pin_sample & ~pin_previous;

  assign pin_sequence      = (bist_state != BIST_IDLE) & ~bist_by_command;
  assign command_accept    = (bist_state == BIST_IDLE) & (command_state == COMMAND_BIST);
  assign pin_accept        = (bist_state == BIST_IDLE) & ~command_accept & pin_start;
  assign bist_command_busy = (command_state == COMMAND_BIST) & pin_sequence;
  assign tables_idle       = (command_state != COMMAND_DECODE) & (command_state != COMMAND_TABLE)
                             & (command_state != COMMAND_READ);
  assign bist_command_end  = bist_by_command
                             & (((bist_state == BIST_DRAIN) & (bist_count == 9'(BIST_DRAIN_CYCLES - 1))
                                 & ~(front_empty & buffer_empty))
                                | ((bist_state == BIST_RUN) & bist_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_state      <= BIST_IDLE;
      bist_by_command <= 1'b0;
      bist_count      <= 9'd0;
      bist_hold       <= 1'b0;
      bist_flush      <= 1'b0;
      bist_active     <= 1'b0;
      bist_window     <= 1'b0;
      bist_start      <= 1'b0;
      test_bist_done  <= 1'b0;
      test_bist_fail  <= 1'b0;
      fail_bits       <= 16'h0000;
    end
    else begin
      bist_flush <= 1'b0;
      bist_start <= 1'b0;

      case (bist_state)
        BIST_IDLE: begin
          bist_count <= 9'd0;
          if (command_accept) begin
            bist_state      <= BIST_DRAIN;
            bist_by_command <= 1'b1;
            bist_hold       <= 1'b1;
          end
          else if (pin_accept) begin
            bist_state      <= BIST_PIN_HOLD;
            bist_by_command <= 1'b0;
            bist_hold       <= 1'b1;
            test_bist_done  <= 1'b0;
            test_bist_fail  <= 1'b0;
          end
        end

        BIST_DRAIN: begin
          bist_count <= bist_count + 9'd1;
          if ((bist_count >= 9'(SETTLE_CYCLES)) & front_empty & buffer_empty) begin
            bist_state     <= BIST_LAUNCH;
            bist_active    <= 1'b1;
            bist_window    <= 1'b1;
            test_bist_done <= 1'b0;
            test_bist_fail <= 1'b0;
          end
          else if (bist_count == 9'(BIST_DRAIN_CYCLES - 1)) begin
            bist_state <= BIST_IDLE;
            bist_hold  <= 1'b0;
          end
        end

        BIST_PIN_HOLD: begin
          bist_count <= bist_count + 9'd1;
          if (bist_count == 9'(HOLD_CYCLES - 1)) begin
            bist_state <= BIST_PIN_WAIT;
            bist_count <= 9'd0;
            bist_flush <= 1'b1;
          end
        end

        BIST_PIN_WAIT: begin
          if (bist_count < 9'(SETTLE_CYCLES)) begin
            bist_count <= bist_count + 9'd1;
          end
          else begin
            bist_window <= 1'b1;
            if (front_empty & tables_idle) begin
              bist_state  <= BIST_LAUNCH;
              bist_active <= 1'b1;
            end
          end
        end

        // bist_active leads bist_start by one cycle
        BIST_LAUNCH: begin
          bist_state <= BIST_RUN;
          bist_start <= 1'b1;
        end

        default: begin
          if (bist_done) begin
            bist_state     <= BIST_IDLE;
            bist_hold      <= 1'b0;
            bist_active    <= 1'b0;
            bist_window    <= 1'b0;
            test_bist_done <= 1'b1;
            test_bist_fail <= |bist_fail;
            fail_bits      <= bist_fail;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // No configuration access reaches the tables while the run owns them. The
  // check waits for a reset to have acted, and its key register is removed by
  // synthesis with the assertion.
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 16'hc3a5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed == 16'hc3a5) begin
      assert (!bist_active || (command_state == COMMAND_FETCH) || (command_state == COMMAND_RESPOND)
              || (command_state == COMMAND_BIST));
    end
  end

endmodule
