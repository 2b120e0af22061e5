// ============================================================================
// dpr_divider.sv : pipelined unsigned restoring divider
// ============================================================================

module dpr_divider #(
  parameter int NUM_W          = 32,
  parameter int DEN_W          = 26,
  parameter int QUO_W          = 21,
  parameter int BITS_PER_STAGE = 2,
  parameter int TAG_W          = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [QUO_W-1:0] quotient,
  output logic [TAG_W-1:0] out_tag
);

  // The caller guarantees a nonzero denominator and a quotient below
  // 2^QUO_W, so the partial remainder always fits in DEN_W bits.
  localparam int STAGES = (QUO_W + BITS_PER_STAGE - 1) / BITS_PER_STAGE;
  localparam int STEPS  = STAGES * BITS_PER_STAGE;

  logic             valid_pipe     [0:STAGES];
  logic [DEN_W-1:0] remainder_pipe [0:STAGES];
  logic [STEPS-1:0] dividend_pipe  [0:STAGES];
  logic [STEPS-1:0] quotient_pipe  [0:STAGES];
  logic [DEN_W-1:0] divisor_pipe   [0:STAGES];
  logic [TAG_W-1:0] tag_pipe       [0:STAGES];

  // Stage 0 inputs
  always_comb begin
    valid_pipe[0]     = in_valid;
    remainder_pipe[0] = DEN_W'(numerator >> STEPS);
    dividend_pipe[0]  = STEPS'(numerator);
    quotient_pipe[0]  = '0;
    divisor_pipe[0]   = denominator;
    tag_pipe[0]       = in_tag;
  end

  // Quotient bits, BITS_PER_STAGE per register stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [DEN_W-1:0] remainder_next;
    logic [STEPS-1:0] dividend_next;
    logic [STEPS-1:0] quotient_next;

    always_comb begin
      logic [DEN_W:0] shifted;
      logic [DEN_W:0] trial;
      remainder_next = remainder_pipe[stage];
      dividend_next  = dividend_pipe[stage];
      quotient_next  = quotient_pipe[stage];
      for (int step = 0; step < BITS_PER_STAGE; step++) begin
        shifted       = {remainder_next, dividend_next[STEPS-1]};
        trial         = shifted - {1'b0, divisor_pipe[stage]};
        dividend_next = dividend_next << 1;
        if (trial[DEN_W]) begin
          remainder_next = shifted[DEN_W-1:0];
          quotient_next  = {quotient_next[STEPS-2:0], 1'b0};
        end else begin
          remainder_next = trial[DEN_W-1:0];
          quotient_next  = {quotient_next[STEPS-2:0], 1'b1};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_pipe[stage+1] <= 1'b0;
      else
        valid_pipe[stage+1] <= valid_pipe[stage];
      remainder_pipe[stage+1] <= remainder_next;
      dividend_pipe[stage+1]  <= dividend_next;
      quotient_pipe[stage+1]  <= quotient_next;
      divisor_pipe[stage+1]   <= divisor_pipe[stage];
      tag_pipe[stage+1]       <= tag_pipe[stage];
    end
  end

  assign out_valid = valid_pipe[STAGES];
  assign quotient  = quotient_pipe[STAGES][QUO_W-1:0];
  assign out_tag   = tag_pipe[STAGES];

endmodule
