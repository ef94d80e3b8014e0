// =============================================================================
// fakeram7_64x256.v  Behavioural model of the fakeram7_64x256 macro
// =============================================================================

module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0]  rd_out;
  input      [5:0]    addr_in;
  input               we_in;
  input      [255:0]  wd_in;
  input               clk;
  input               ce_in;

  // Contents start unknown
  reg [255:0] mem [0:63];

  integer word;

  // A write replaces the whole word and returns the old one on rd_out. An
  // unknown control input with ce_in high spoils the whole array, so that a
  // four-state simulation shows the fault.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end
    else if ((ce_in === 1'b1) && (^we_in !== 1'bx) && (^addr_in !== 1'bx)) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end
  end

endmodule
