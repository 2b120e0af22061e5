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
  bit          targeted = 1'b0;
  string       path;

  // Fault target
  always @(dpr_fault_pkg::stuck_macro) begin
    path = $sformatf("%m");
    targeted = dpr_fault_pkg::is_target(path);
  end

  function automatic logic [63:0] read_word(logic [6:0] address);
    logic [63:0] word;
    word = memory[address];
    if (targeted && dpr_fault_pkg::coupling_word < 0 &&
        (dpr_fault_pkg::stuck_word < 0 || dpr_fault_pkg::stuck_word == int'(address)))
      word[dpr_fault_pkg::stuck_bit] = dpr_fault_pkg::stuck_value;
    return word;
  endfunction

  // Write port, bit mask honoured
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (targeted && dpr_fault_pkg::coupling_word == int'(waddr_in) && dpr_fault_pkg::stuck_word >= 0 &&
          wmask_in[dpr_fault_pkg::stuck_bit])
        memory[dpr_fault_pkg::stuck_word][dpr_fault_pkg::stuck_bit] <= wdata_in[dpr_fault_pkg::stuck_bit];
    end
  end

  // Read port; a read of the address written on the same edge returns X
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= read_word(raddr_in);
    end
  end

endmodule
