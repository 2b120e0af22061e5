// ============================================================================
// dpr_regfile.sv : ingress buffer macro with its clock gate
// ============================================================================

module dpr_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic        write_en_q;
  logic [6:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        read_en_q;
  logic [6:0]  read_addr_q;
  logic        capture_q;
  logic        gate_enable;
  logic        macro_clk;
  logic [63:0] macro_rdata;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      read_en_q  <= 1'b0;
      capture_q  <= 1'b0;
    end else begin
      write_en_q <= write_en;
      read_en_q  <= read_en;
      capture_q  <= read_en_q;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= write_addr;
    write_data_q <= write_data;
    read_addr_q  <= read_addr;
  end

  // Clock gate
  assign gate_enable = write_en_q || read_en_q || !rst_n || bist_active;

  dpr_clock_gate #(
    .DRIVE (2)
  ) u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Macro
  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (read_addr_q),
    .waddr_in  (write_addr_q),
    .ren_in    (read_en_q),
    .wen_in    (write_en_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_clk),
    .wclk      (macro_clk)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (capture_q)
      read_data <= macro_rdata;
  end

endmodule
