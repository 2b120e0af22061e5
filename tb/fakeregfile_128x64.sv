// ============================================================================
// fakeregfile_128x64.sv : 1R1W ingress buffer macro model on the LEF pins
// ============================================================================

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] memory [0:127];
  logic [63:0] fault_mask = '0;
  string       path;

  // Fault injection
  always @(dpr_fault_pkg::stuck_macro or dpr_fault_pkg::stuck_bit) begin
    path = $sformatf("%m");
    fault_mask = '0;
    if (dpr_fault_pkg::stuck_macro.len() > 0 && path.len() >= dpr_fault_pkg::stuck_macro.len() &&
        path.substr(path.len() - dpr_fault_pkg::stuck_macro.len(), path.len() - 1) == dpr_fault_pkg::stuck_macro)
      fault_mask[dpr_fault_pkg::stuck_bit] = 1'b1;
  end

  // Write port, bit mask honoured
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port; a read of the address written on the same edge returns X
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in] | fault_mask;
    end
  end

endmodule
