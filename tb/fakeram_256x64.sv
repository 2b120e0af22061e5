// ============================================================================
// fakeram_256x64.sv : single-port bank model on the LEF pins
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];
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

  // A write replaces the word. The read port of a write cycle returns X,
  // because the macro's Liberty gives no read-during-write behaviour.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in] | fault_mask;
      end
    end
  end

endmodule
