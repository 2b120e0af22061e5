// ============================================================================
// dpr_reset_sync.sv : two-stage reset synchronizer
// ============================================================================

module dpr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1_qn;
  logic stage1;
  logic stage2_qn;

  // Both edges of the reset are taken on a clock edge, so that no port or
  // register sees the raw asynchronous edge. The stages are kit flops so that
  // scan replacement leaves them out of the chains.
  DFFHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(reset_n_in), .QN(stage1_qn));

  assign stage1 = ~stage1_qn;

  DFFHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1), .QN(stage2_qn));

  assign reset_n_out = ~stage2_qn;

endmodule
