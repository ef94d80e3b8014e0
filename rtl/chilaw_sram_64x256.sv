// =============================================================================
// chilaw_sram_64x256.sv  64-word by 256-bit memory with BIST input multiplexer
// =============================================================================

module chilaw_sram_64x256 (
  input  logic          clk,
  input  logic          bist_select,
  input  logic          func_ce,
  input  logic          func_we,
  input  logic [5:0]    func_addr,
  input  logic [255:0]  func_wd,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [5:0]    bist_addr,
  input  logic [255:0]  bist_wd,
  output logic [255:0]  rd
);

  logic          macro_ce;
  logic          macro_we;
  logic [5:0]    macro_addr;
  logic [255:0]  macro_wd;

  // Test multiplexer, one on each macro input
  assign macro_ce   = bist_select ? bist_ce   : func_ce;
  assign macro_we   = bist_select ? bist_we   : func_we;
  assign macro_addr = bist_select ? bist_addr : func_addr;
  assign macro_wd   = bist_select ? bist_wd   : func_wd;

  fakeram7_64x256 u_macro (
    .rd_out  (rd),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
