// =============================================================================
// chilaw_up_delay_line.sv  Clock-gated fixed delay of upstream words
// =============================================================================

module chilaw_up_delay_line #(
  parameter int LAST_STAGE = 13
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_enable,
  input  logic                        in_valid,
  input  logic                        in_sop,
  input  logic                        in_eop,
  input  logic [5:0]                  in_empty,
  input  logic                        in_decap,
  input  logic [511:0]                in_data,
  // stage 1 is the input word, stages 2 to LAST_STAGE are registers
  output logic [LAST_STAGE:1]         stage_valid,
  output logic [LAST_STAGE:1]         stage_sop,
  output logic [LAST_STAGE:1]         stage_eop,
  output logic [LAST_STAGE:1][5:0]    stage_empty,
  output logic [LAST_STAGE:1]         stage_decap,
  output logic [LAST_STAGE:1][511:0]  stage_data
);

  // ---------------------------------------------------------------------------
  // Input word
  // ---------------------------------------------------------------------------
  assign stage_sop[1]   = in_sop;
  assign stage_eop[1]   = in_eop;
  assign stage_empty[1] = in_empty;
  assign stage_decap[1] = in_decap;
  assign stage_data[1]  = in_data;

  // ---------------------------------------------------------------------------
  // Valid chain
  // ---------------------------------------------------------------------------
  // Valid bits run on the free clock so that an empty slot clears its stage.
  logic [LAST_STAGE:2] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= stage_valid[LAST_STAGE-1:1];
    end
  end

  assign stage_valid = {valid, in_valid};

  // ---------------------------------------------------------------------------
  // Gated stages
  // ---------------------------------------------------------------------------
  for (genvar stage = 2; stage <= LAST_STAGE; stage++) begin : g_stage
    logic         stage_clk;
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic         decap;
    logic [511:0] data;

    chilaw_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1] | rst),
      .scan_enable (scan_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      sop   <= stage_sop[stage-1];
      eop   <= stage_eop[stage-1];
      empty <= stage_empty[stage-1];
      decap <= stage_decap[stage-1];
      data  <= stage_data[stage-1];
    end

    assign stage_sop[stage]   = sop;
    assign stage_eop[stage]   = eop;
    assign stage_empty[stage] = empty;
    assign stage_decap[stage] = decap;
    assign stage_data[stage]  = data;
  end

endmodule
