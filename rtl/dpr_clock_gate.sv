// ============================================================================
// dpr_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module dpr_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit cell by drive strength
  generate
    if (DRIVE >= 4) begin : g_x4
      ICGx4_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
    end else if (DRIVE >= 2) begin : g_x2
      ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
    end else begin : g_x1
      ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
    end
  endgenerate

endmodule
