// ============================================================================
// dpr_egress.sv : east egress pipeline and output registers
// ============================================================================

module dpr_egress #(
  parameter int TILE_BEATS = 2048
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Partition outputs
  input  logic [3:0]   pix_valid,
  input  logic [127:0] pix_data,

  // East port
  output logic         m_axis_tvalid,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // Last beat presented at the pins
  output logic         tile_end
);

  localparam int BEAT_W = $clog2(TILE_BEATS);

  logic [3:0]        hop1_valid;
  logic [127:0]      hop1_data;
  logic              hop2_valid;
  logic [127:0]      hop2_data;
  logic [BEAT_W-1:0] beat;
  logic              tvalid_q;
  logic              tlast_q;

  // First hop, above each partition
  always_ff @(posedge clk) begin
    if (!rst_n)
      hop1_valid <= '0;
    else
      hop1_valid <= pix_valid;
  end

  always_ff @(posedge clk) begin
    hop1_data <= pix_data;
  end

  // Second hop and beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop2_valid <= 1'b0;
      beat       <= '0;
    end else begin
      hop2_valid <= &hop1_valid;
      if (hop2_valid)
        beat <= (beat == BEAT_W'(TILE_BEATS - 1)) ? '0 : beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    hop2_data <= hop1_data;
  end

  // Output registers at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      tlast_q  <= 1'b0;
    end else begin
      tvalid_q <= hop2_valid;
      tlast_q  <= hop2_valid && (beat == BEAT_W'(TILE_BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tdata <= hop2_data;
  end

  assign m_axis_tvalid = tvalid_q && port_rst_n;
  assign m_axis_tlast  = tlast_q && port_rst_n;
  assign tile_end      = m_axis_tvalid && m_axis_tlast;

  // The four partitions drain in lock-step
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (hop1_valid == '0 || hop1_valid == '1);
  end

endmodule
