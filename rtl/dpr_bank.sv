// ============================================================================
// dpr_bank.sv : one gated 256x64 bank with registered ports
// ============================================================================

module dpr_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold_open,
  input  logic        req_ce,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rdata
);

  // Input flops
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q   <= 1'b0;
      we_q   <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q   <= req_ce;
      we_q   <= req_we;
      read_q <= ce_q && !we_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q  <= req_addr;
    wdata_q <= req_wdata;
  end

  // The gate opens for the edge that follows a registered request, which
  // is the edge at which the macro acts on it. During reset the partition
  // holds it open through hold_open, so rst_n is not needed here.
  logic gated_clk;

  dpr_clock_gate #(
    .DRIVE (4)
  ) u_gate (
    .clk         (clk),
    .enable      (ce_q || hold_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (gated_clk),
    .ce_in   (ce_q)
  );

  // Read register
  always_ff @(posedge clk) begin
    if (read_q)
      rdata <= macro_rdata;
  end

endmodule
