// ============================================================================
// kit_cells.sv : behavioural kit cells for unit simulations
// ============================================================================

// Used only by the unit simulations of the Makefile. Sign-off builds its own
// cell models from the kit's Liberty.

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule
