// ============================================================================
// dpr_reset_pipe.sv : registered distribution of the core reset
// ============================================================================

module dpr_reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic [STAGES-1:0] stage;

  // The stages need no reset of their own: a low input reaches the output
  // after STAGES edges, well inside the minimum reset length.
  always_ff @(posedge clk) begin
    stage[0] <= reset_n_in;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i-1];
  end

  assign reset_n_out = stage[STAGES-1];

endmodule
