// =============================================================================
// chilaw_tcp_checksum.sv  One's complement sum of two checksum words
// =============================================================================

module chilaw_tcp_checksum (
  input  logic [15:0] augend,
  input  logic [15:0] addend,
  output logic [15:0] sum
);

  // Parallel-prefix adder whose carry out re-enters as its carry in. The
  // result is zero only when both inputs are zero, so a chain of these adders
  // gives the same word as folding the whole sum at once.
  logic [15:0] generate_bits;
  logic [15:0] propagate_bits;
  logic [15:0] group_generate;
  logic [15:0] group_propagate;
  logic [15:0] carry_in;

  assign generate_bits  = augend & addend;
  assign propagate_bits = augend ^ addend;

  // Kogge-Stone prefix: group bit i covers bits i down to 0 after four levels
  always_comb begin
    logic [15:0] next_generate;
    logic [15:0] next_propagate;

    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < 16; distance = 2 * distance) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int bit_index = distance; bit_index < 16; bit_index++) begin
        next_generate[bit_index]  = group_generate[bit_index]
                                  | (group_propagate[bit_index] & group_generate[bit_index - distance]);
        next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - distance];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
  end

  // end-around carry, which cannot carry out a second time
  always_comb begin
    carry_in[0] = group_generate[15];
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      carry_in[bit_index] = group_generate[bit_index - 1]
                          | (group_propagate[bit_index - 1] & group_generate[15]);
    end
  end

  assign sum = propagate_bits ^ carry_in;

endmodule
