// =============================================================================
// chilaw_elastic_buffer.sv  Transmit elastic buffer and MAC output
// =============================================================================

module chilaw_elastic_buffer
  import chilaw_mtu_pkg::BUS_BITS;
  import chilaw_mtu_pkg::MTX_TAG_ABORTED;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          port_block,
  input  logic          buffer_write_valid,
  input  logic          buffer_write_sop,
  input  logic          buffer_write_eop,
  input  logic [5:0]    buffer_write_empty,
  input  logic [2:0]    buffer_write_tag,
  input  logic [511:0]  buffer_write_data,
  output logic [7:0]    buffer_free,
  output logic          mtx_valid,
  input  logic          mtx_ready,
  output logic          mtx_sop,
  output logic          mtx_eop,
  output logic [5:0]    mtx_empty,
  output logic [511:0]  mtx_data,
  output logic [2:0]    mtx_tag,
  input  logic          bist_flush,
  input  logic          bist_active,
  output logic          buffer_empty,
  output logic [3:0]    buffer_ram_ce,
  output logic [3:0]    buffer_ram_we,
  output logic [23:0]   buffer_ram_addr,
  output logic [1023:0] buffer_ram_wd,
  input  logic [1023:0] buffer_ram_rd
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int DEPTH         = 128;
  localparam int POINTER_BITS  = 8;
  localparam int INDEX_BITS    = 7;
  localparam int ADDRESS_BITS  = 6;
  localparam int BANKS         = 2;
  localparam int MEMORIES      = 4;
  localparam int MEMORY_BITS   = 256;
  localparam int SLICE_BITS    = 64;
  localparam int SLICES        = BUS_BITS / SLICE_BITS;
  localparam int SKID_DEPTH    = 4;
  localparam int SIDEBAND_BITS = 11;

  // sideband layout: sop, eop, empty, tag
  localparam int SOP_BIT = 10;
  localparam int EOP_BIT = 9;

  localparam logic [7:0]               FREE_ALL         = 8'(DEPTH);
  localparam logic [SIDEBAND_BITS-1:0] CLOSING_SIDEBAND = {1'b0, 1'b1, 6'd0, MTX_TAG_ABORTED};

  // ---------------------------------------------------------------------------
  // Write acceptance
  // ---------------------------------------------------------------------------
  logic                     write_accept;
  logic [SIDEBAND_BITS-1:0] write_sideband;

  assign write_accept   = buffer_write_valid && !bist_flush && !bist_active;
  assign write_sideband = {buffer_write_sop, buffer_write_eop, buffer_write_empty, buffer_write_tag};

  // ---------------------------------------------------------------------------
  // Bank schedule
  // ---------------------------------------------------------------------------
  // A read takes its bank first. A write that meets it stays in its bank's
  // write data register and is written in the next cycle without BIST, when
  // both pointers have moved on to the other bank.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read_available;
  logic                    ready_registered;
  logic                    hold_valid;
  logic                    read_start;
  logic                    hold_drain;
  logic                    write_blocked;
  logic                    write_direct;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] commit_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;

  assign read_start    = ready_registered && read_available && !bist_active && !bist_flush;
  assign hold_drain    = hold_valid && !bist_active && !bist_flush;
  assign write_blocked = write_accept && read_start && (write_pointer[0] == read_pointer[0]);
  assign write_direct  = write_accept && !write_blocked;

  assign write_pointer_next  = write_pointer + POINTER_BITS'(write_accept);
  assign commit_pointer_next = commit_pointer + POINTER_BITS'(hold_drain) + POINTER_BITS'(write_direct);
  assign read_pointer_next   = read_pointer + POINTER_BITS'(read_start);

  always_ff @(posedge clk) begin
    if (rst || bist_flush) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      read_pointer   <= '0;
      read_available <= 1'b0;
      hold_valid     <= 1'b0;
    end else begin
      write_pointer  <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      read_pointer   <= read_pointer_next;
      read_available <= read_pointer_next != commit_pointer_next;
      hold_valid     <= write_blocked || (hold_valid && !hold_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_registered <= 1'b0;
    end else begin
      ready_registered <= mtx_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory pin registers
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]             bank_read;
  logic [BANKS-1:0]             bank_write;
  logic [ADDRESS_BITS-1:0]      bank_write_address [BANKS];
  logic [BANKS-1:0]             bank_enable;
  logic [BANKS-1:0]             bank_write_enable;
  logic [ADDRESS_BITS-1:0]      bank_address [BANKS];
  logic [BUS_BITS-1:0]          bank_write_data [BANKS];
  logic [BANKS*SLICES-1:0]      bank_load_slice;
  logic [BUS_BITS-1:0]          bank_read_data [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank]  = read_start && (read_pointer[0] == 1'(bank));
      bank_write[bank] = (hold_drain && commit_pointer[0] == 1'(bank))
                      || (write_direct && write_pointer[0] == 1'(bank));

      // while a write is held the two pointers lie in different banks
      if (commit_pointer[0] == 1'(bank)) begin
        bank_write_address[bank] = commit_pointer[INDEX_BITS-1:1];
      end else begin
        bank_write_address[bank] = write_pointer[INDEX_BITS-1:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable       <= '0;
      bank_write_enable <= '0;
    end else begin
      bank_enable       <= bank_read | bank_write;
      bank_write_enable <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_read[bank]) begin
        bank_address[bank] <= read_pointer[INDEX_BITS-1:1];
      end else begin
        bank_address[bank] <= bank_write_address[bank];
      end
    end
  end

  // Each bank's write data register loads every word of its own bank, so it
  // also holds a blocked write until that write reaches the macro.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst || bist_flush) begin
        bank_load_slice[SLICES*bank +: SLICES] <= {SLICES{bank == 0}};
      end else begin
        bank_load_slice[SLICES*bank +: SLICES] <= {SLICES{write_pointer_next[0] == 1'(bank)}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (bank_load_slice[SLICES*bank + slice]) begin
          bank_write_data[bank][SLICE_BITS*slice +: SLICE_BITS] <= buffer_write_data[SLICE_BITS*slice +: SLICE_BITS];
        end
      end
    end
  end

  // memory N is bank N/2, even N bits 511:256, odd N bits 255:0
  always_comb begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      buffer_ram_ce[memory]                                = bank_enable[memory / 2];
      buffer_ram_we[memory]                                = bank_write_enable[memory / 2];
      buffer_ram_addr[ADDRESS_BITS*memory +: ADDRESS_BITS] = bank_address[memory / 2];
      buffer_ram_wd[MEMORY_BITS*memory +: MEMORY_BITS]     =
        bank_write_data[memory / 2][MEMORY_BITS*(1 - memory % 2) +: MEMORY_BITS];
      bank_read_data[memory / 2][MEMORY_BITS*(1 - memory % 2) +: MEMORY_BITS] =
        buffer_ram_rd[MEMORY_BITS*memory +: MEMORY_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Sideband array
  // ---------------------------------------------------------------------------
  logic [SIDEBAND_BITS-1:0] sideband_array [DEPTH];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_accept && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)) begin
        sideband_array[entry] <= write_sideband;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  // Issue stage: the address is at the macro pins. The array index has one
  // copy for each sideband column, to keep its fan-out at 64 selects.
  logic                                     read_issue_valid;
  logic                                     read_issue_bank;
  logic [SIDEBAND_BITS-1:0][INDEX_BITS-1:0] read_issue_index;
  logic [SIDEBAND_BITS-1:0]                 read_issue_sideband;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue_valid <= 1'b0;
    end else begin
      read_issue_valid <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    read_issue_bank <= read_pointer[0];
    for (int column = 0; column < SIDEBAND_BITS; column++) begin
      read_issue_index[column] <= read_pointer[INDEX_BITS-1:0];
    end
  end

  always_comb begin
    for (int column = 0; column < SIDEBAND_BITS; column++) begin
      read_issue_sideband[column] = sideband_array[read_issue_index[column]][column];
    end
  end

  // Macro stage: read data is on the macro outputs
  logic                     read_macro_valid;
  logic [SLICES-1:0]        read_capture_slice;
  logic [SLICES-1:0]        read_bank_slice;
  logic [SIDEBAND_BITS-1:0] read_macro_sideband;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_macro_valid   <= 1'b0;
      read_capture_slice <= '0;
    end else begin
      read_macro_valid   <= read_issue_valid && !bist_flush;
      read_capture_slice <= {SLICES{read_issue_valid && !bist_flush}};
    end
  end

  always_ff @(posedge clk) begin
    read_bank_slice     <= {SLICES{read_issue_bank}};
    read_macro_sideband <= read_issue_sideband;
  end

  // Read data stage: captured only in the cycle after a read
  logic                     read_data_valid;
  logic [BUS_BITS-1:0]      read_data;
  logic [SIDEBAND_BITS-1:0] read_sideband;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_macro_valid && !bist_flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (read_capture_slice[slice]) begin
        if (read_bank_slice[slice]) begin
          read_data[SLICE_BITS*slice +: SLICE_BITS] <= bank_read_data[1][SLICE_BITS*slice +: SLICE_BITS];
        end else begin
          read_data[SLICE_BITS*slice +: SLICE_BITS] <= bank_read_data[0][SLICE_BITS*slice +: SLICE_BITS];
        end
      end
    end
    if (read_macro_valid) begin
      read_sideband <= read_macro_sideband;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue head
  // ---------------------------------------------------------------------------
  // The queue is the output register, the skid and the read data register, in
  // that order. A closing word after a flush goes ahead of everything else.
  logic [2:0]               skid_count;
  logic [1:0]               skid_write;
  logic [1:0]               skid_read;
  logic                     closing_pending;
  logic                     frame_open;
  logic                     output_closing;
  logic                     head_closing;
  logic                     head_skid;
  logic                     head_read;
  logic                     head_valid;
  logic [SIDEBAND_BITS-1:0] head_sideband;
  logic [BUS_BITS-1:0]      skid_data [SKID_DEPTH];
  logic [SIDEBAND_BITS-1:0] skid_sideband [SKID_DEPTH];

  assign head_closing = closing_pending;
  assign head_skid    = !closing_pending && skid_count != 3'd0;
  assign head_read    = !closing_pending && skid_count == 3'd0 && read_data_valid;
  assign head_valid   = head_closing || head_skid || head_read;

  always_comb begin
    if (head_closing) begin
      head_sideband = CLOSING_SIDEBAND;
    end else if (skid_count != 3'd0) begin
      head_sideband = skid_sideband[skid_read];
    end else begin
      head_sideband = read_sideband;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue next state
  // ---------------------------------------------------------------------------
  // mtx_ready arrives late, so every next state is formed for the output
  // register loading and for it holding, and the pin selects one. A flush
  // clears the queue behind the output register, which keeps a held word.
  logic       output_free;
  logic       read_to_skid;
  logic [2:0] skid_count_load;
  logic [2:0] skid_count_hold;
  logic [1:0] skid_write_load;
  logic [1:0] skid_write_hold;
  logic [1:0] skid_read_load;
  logic       frame_open_load;
  logic       closing_load;
  logic       closing_hold;
  logic [2:0] skid_count_next;
  logic [1:0] skid_write_next;
  logic [1:0] skid_read_next;
  logic       frame_open_next;
  logic       closing_next;
  logic       valid_next;
  logic       read_data_valid_next;

  assign output_free  = !mtx_valid || mtx_ready;
  assign read_to_skid = read_data_valid && !head_read;

  assign skid_count_load = skid_count + 3'(read_to_skid) - 3'(head_skid);
  assign skid_count_hold = skid_count + 3'(read_data_valid);
  assign skid_write_load = skid_write + 2'(read_to_skid);
  assign skid_write_hold = skid_write + 2'(read_data_valid);
  assign skid_read_load  = skid_read + 2'(head_skid);

  always_comb begin
    if (head_valid) begin
      frame_open_load = !head_sideband[EOP_BIT] && (head_sideband[SOP_BIT] || frame_open);
    end else begin
      frame_open_load = frame_open;
    end
  end

  always_comb begin
    if (bist_flush) begin
      skid_count_next = '0;
      skid_write_next = '0;
      skid_read_next  = '0;
      frame_open_next = 1'b0;
    end else if (output_free) begin
      skid_count_next = skid_count_load;
      skid_write_next = skid_write_load;
      skid_read_next  = skid_read_load;
      frame_open_next = frame_open_load;
    end else begin
      skid_count_next = skid_count_hold;
      skid_write_next = skid_write_hold;
      skid_read_next  = skid_read;
      frame_open_next = frame_open;
    end
  end

  // a frame left open by a flush is closed once the held word has gone
  assign closing_load = bist_flush && frame_open;
  assign closing_hold = closing_pending || (bist_flush && frame_open);

  assign closing_next         = output_free ? closing_load : closing_hold;
  assign valid_next           = output_free ? (head_closing || (head_valid && !bist_flush)) : 1'b1;
  assign read_data_valid_next = read_macro_valid && !bist_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count      <= '0;
      skid_write      <= '0;
      skid_read       <= '0;
      closing_pending <= 1'b0;
      frame_open      <= 1'b0;
    end else begin
      skid_count      <= skid_count_next;
      skid_write      <= skid_write_next;
      skid_read       <= skid_read_next;
      closing_pending <= closing_next;
      frame_open      <= frame_open_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid
  // ---------------------------------------------------------------------------
  // Entry loads are decoded a cycle ahead, one copy for each 64-bit slice. The
  // entry at skid_write is always free while the read data register is valid.
  logic [SLICES*SKID_DEPTH-1:0] skid_load_slice;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rst || !read_data_valid_next) begin
        skid_load_slice[SKID_DEPTH*slice +: SKID_DEPTH] <= '0;
      end else begin
        skid_load_slice[SKID_DEPTH*slice +: SKID_DEPTH] <= SKID_DEPTH'(1) << skid_write_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (skid_load_slice[SKID_DEPTH*slice + entry]) begin
          skid_data[entry][SLICE_BITS*slice +: SLICE_BITS] <= read_data[SLICE_BITS*slice +: SLICE_BITS];
        end
      end
      if (read_data_valid && skid_write == 2'(entry)) begin
        skid_sideband[entry] <= read_sideband;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // mtx_ready drives the hold of the data slices straight from its pin. The
  // source selects are registered copies, one for each 64-bit slice.
  logic [SLICES-1:0]      output_valid_slice;
  logic [SLICES-1:0]      output_zero_slice;
  logic [SLICES-1:0]      output_skid_slice;
  logic [SLICES-1:0][1:0] output_head_slice;
  logic                   output_pop;

  always_ff @(posedge clk) begin
    if (rst || port_block) begin
      mtx_valid          <= 1'b0;
      output_valid_slice <= '0;
    end else begin
      mtx_valid          <= valid_next;
      output_valid_slice <= {SLICES{valid_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mtx_sop        <= 1'b0;
      mtx_eop        <= 1'b0;
      mtx_empty      <= '0;
      mtx_tag        <= '0;
      output_closing <= 1'b0;
    end else if (output_free && head_valid) begin
      mtx_sop        <= head_sideband[SOP_BIT];
      mtx_eop        <= head_sideband[EOP_BIT];
      mtx_empty      <= head_sideband[8:3];
      mtx_tag        <= head_sideband[2:0];
      output_closing <= head_closing;
    end
  end

  always_ff @(posedge clk) begin
    output_zero_slice <= {SLICES{closing_next}};
    output_skid_slice <= {SLICES{skid_count_next != 3'd0}};
    for (int slice = 0; slice < SLICES; slice++) begin
      output_head_slice[slice] <= skid_read_next;
    end
  end

  // The pin is the last select ahead of each data flop: the other leg holds
  // the word on the pins, or takes the head when the register is empty.
  logic [BUS_BITS-1:0] output_data_head;
  logic [BUS_BITS-1:0] output_data_held;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (output_zero_slice[slice]) begin
        output_data_head[SLICE_BITS*slice +: SLICE_BITS] = '0;
      end else if (output_skid_slice[slice]) begin
        output_data_head[SLICE_BITS*slice +: SLICE_BITS] = skid_data[output_head_slice[slice]][SLICE_BITS*slice +: SLICE_BITS];
      end else begin
        output_data_head[SLICE_BITS*slice +: SLICE_BITS] = read_data[SLICE_BITS*slice +: SLICE_BITS];
      end

      if (output_valid_slice[slice]) begin
        output_data_held[SLICE_BITS*slice +: SLICE_BITS] = mtx_data[SLICE_BITS*slice +: SLICE_BITS];
      end else begin
        output_data_held[SLICE_BITS*slice +: SLICE_BITS] = output_data_head[SLICE_BITS*slice +: SLICE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mtx_ready) begin
      mtx_data <= output_data_head;
    end else begin
      mtx_data <= output_data_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Free count and empty flag
  // ---------------------------------------------------------------------------
  // A word counts until the MAC takes it. Transfers are counted one cycle
  // late from a register, so the figure errs low. A word held on the pins
  // through a flush is still counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      output_pop <= 1'b0;
    end else begin
      output_pop <= mtx_valid && mtx_ready && !output_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free <= FREE_ALL;
    end else if (bist_flush) begin
      buffer_free <= FREE_ALL - 8'(mtx_valid && !output_closing);
    end else begin
      buffer_free <= buffer_free - 8'(write_accept) + 8'(output_pop);
    end
  end

  assign buffer_empty = buffer_free == FREE_ALL && !mtx_valid && !closing_pending && !frame_open;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A held write must find its bank free of reads and writes in the next
  // cycle, or the single holding place would overflow. A word from the read
  // data register must always find a free skid entry, and the front must
  // never write into a full buffer. No access of the buffer reaches the
  // memories while BIST runs on them. The checks wait for a reset to have
  // acted, because the state before it is arbitrary. The key register has no
  // other reader and is removed by synthesis with the assertions.
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 16'hc3a5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed == 16'hc3a5) begin
      assert ((bank_read & bank_write) == '0);
      assert (commit_pointer == write_pointer - POINTER_BITS'(hold_valid));
      assert (!hold_valid || (read_pointer[0] != commit_pointer[0] && write_pointer[0] != commit_pointer[0]));
      assert (!(read_data_valid && skid_count == 3'(SKID_DEPTH)));
      assert (!(write_accept && buffer_free == 8'd0));
      assert (!(bist_active && (bank_enable != '0 || read_issue_valid || read_macro_valid)));
    end
  end

endmodule
