// =============================================================================
// ram_enables.sv  Chip enable properties of the table and BIST RAM ports
// =============================================================================

module tables_props (
  input  logic         clk,
  input  logic         rst,
  input  logic         session_lookup_valid,
  input  logic [11:0]  session_lookup_index,
  input  logic         clamp_lookup_valid,
  input  logic [11:0]  clamp_lookup_index,
  input  logic         table_request,
  input  logic         table_clamp,
  input  logic         table_write,
  input  logic [11:0]  table_index,
  input  logic [31:0]  table_write_data,
  input  logic [511:0] session_ram_rd,
  input  logic [255:0] clamp_ram_rd
);
  logic [31:0]  session_entry;
  logic [15:0]  clamp_entry;
  logic         table_grant, table_read_valid, table_write_done;
  logic [31:0]  table_read_data;
  logic [7:0]   session_ram_ce, session_ram_we;
  logic [63:0]  session_ram_addr;
  logic [511:0] session_ram_wd;
  logic [3:0]   clamp_ram_ce, clamp_ram_we;
  logic [31:0]  clamp_ram_addr;
  logic [255:0] clamp_ram_wd;

  chilaw_tables dut (.*);

  logic reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  // No write enable without its chip enable
  always @(*) begin
    if (reset_seen) begin
      assert ((clamp_ram_we & ~clamp_ram_ce) == 4'd0);
      assert ((session_ram_we & ~session_ram_ce) == 8'd0);
    end
  end
endmodule

module mbist_props (
  input  logic          clk,
  input  logic          rst,
  input  logic          bist_start,
  input  logic [511:0]  session_ram_rd,
  input  logic [255:0]  clamp_ram_rd,
  input  logic [1023:0] buffer_ram_rd
);
  logic          bist_done;
  logic [15:0]   bist_fail;
  logic [15:0]   bist_select;
  logic [7:0]    session_bist_ce, session_bist_we;
  logic [63:0]   session_bist_addr;
  logic [511:0]  session_bist_wd;
  logic [3:0]    clamp_bist_ce, clamp_bist_we;
  logic [31:0]   clamp_bist_addr;
  logic [255:0]  clamp_bist_wd;
  logic [3:0]    buffer_bist_ce, buffer_bist_we;
  logic [23:0]   buffer_bist_addr;
  logic [1023:0] buffer_bist_wd;

  chilaw_mbist dut (.*);

  logic reset_seen = 1'b0;
  always @(posedge clk) if (rst) reset_seen <= 1'b1;

  // Every BIST access, and so every BIST compare, is made with the select set
  always @(*) begin
    if (reset_seen) begin
      assert ((clamp_bist_ce & ~bist_select[11:8]) == 4'd0);
      assert ((session_bist_ce & ~bist_select[7:0]) == 8'd0);
    end
  end
endmodule
