// =============================================================================
// chilaw_ipv4_checksum.sv  Pipelined IPv4 header checksum of a fragment
// =============================================================================

module chilaw_ipv4_checksum (
  input  logic        clk,
  input  logic [18:0] kept_sum,
  input  logic [13:0] payload_length,
  input  logic [15:0] flags_offset,
  output logic [15:0] checksum
);

  // kept_sum is the plain sum of the header words that every fragment keeps,
  // plus the 20 header bytes counted in the total length. The checksum of
  // inputs given in cycle k is valid during cycle k + 2.

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------
  logic [19:0] sum;

  always_ff @(posedge clk) begin
    sum <= {1'b0, kept_sum} + {6'd0, payload_length} + {4'd0, flags_offset};
  end

  // ---------------------------------------------------------------------------
  // End-around carry folds
  // ---------------------------------------------------------------------------
  // The sum stays below 2^20, so after the first fold the carry out of bit 15 is
  // at most one and the second fold cannot carry again.
  logic [16:0] folded;

  always_ff @(posedge clk) begin
    folded <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
  end

  assign checksum = ~(folded[15:0] + {15'd0, folded[16]});

endmodule
