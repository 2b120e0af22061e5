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
  bit          targeted = 1'b0;
  string       path;

  // Fault target
  always @(dpr_fault_pkg::stuck_macro) begin
    path = $sformatf("%m");
    targeted = dpr_fault_pkg::is_target(path);
  end

  function automatic logic [63:0] read_word(logic [7:0] address);
    logic [63:0] word;
    word = memory[address];
    if (targeted && dpr_fault_pkg::coupling_word < 0 &&
        (dpr_fault_pkg::stuck_word < 0 || dpr_fault_pkg::stuck_word == int'(address)))
      word[dpr_fault_pkg::stuck_bit] = dpr_fault_pkg::stuck_value;
    return word;
  endfunction

  // A write replaces the word. The read port of a write cycle returns X,
  // because the macro's Liberty gives no read-during-write behaviour.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (targeted && dpr_fault_pkg::coupling_word == int'(addr_in) && dpr_fault_pkg::stuck_word >= 0)
          memory[dpr_fault_pkg::stuck_word][dpr_fault_pkg::stuck_bit] <= wd_in[dpr_fault_pkg::stuck_bit];
        rd_out <= 'x;
      end else begin
        rd_out <= read_word(addr_in);
      end
    end
  end

endmodule
