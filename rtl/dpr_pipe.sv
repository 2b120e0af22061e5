// ============================================================================
// dpr_pipe.sv : fixed-length valid and data register chain
// ============================================================================

module dpr_pipe #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0] valid;
  logic [WIDTH-1:0]  data [STAGES];

  // Valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid;
      for (int i = 1; i < STAGES; i++)
        valid[i] <= valid[i-1];
    end
  end

  // Data chain
  always_ff @(posedge clk) begin
    data[0] <= in_data;
    for (int i = 1; i < STAGES; i++)
      data[i] <= data[i-1];
  end

  assign out_valid = valid[STAGES-1];
  assign out_data  = data[STAGES-1];

endmodule
