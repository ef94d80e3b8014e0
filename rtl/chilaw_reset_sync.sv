// =============================================================================
// chilaw_reset_sync.sv  Three-stage synchronizer of the external reset
// =============================================================================

module chilaw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_block
);

  // Each stage is 1 while in reset. Only r2 and r3 leave the block, because r1
  // can go metastable when rst_n is released.
  logic r1;
  logic r2;
  logic r3;

  always_ff @(posedge clk) begin
    r1 <= ~rst_n;
    r2 <= r1;
    r3 <= r2;
  end

  assign rst = r3;

  // Port handshakes close one cycle ahead of the internal reset
  assign port_block = r2 | r3;

endmodule
