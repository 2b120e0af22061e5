// ============================================================================
// dpr_crossbar.sv : 4 x 4 update crossbar in stream order
// ============================================================================

module dpr_crossbar #(
  parameter int TAG_W   = 6,
  parameter int CREDITS = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  // Queue heads, one per source lane
  input  logic [3:0]        head_update,
  input  logic [3:0]        head_last,
  input  logic [7:0]        head_dest,
  input  logic [4*43-1:0]   head_payload,
  input  logic [4*TAG_W-1:0] head_tag,
  output logic [3:0]        pop_entry,
  output logic [3:0]        clear_update,

  // Destination partitions
  output logic [3:0]        upd_in_valid,
  output logic [3:0]        upd_in_last,
  output logic [4*43-1:0]   upd_in_data,
  input  logic [3:0]        upd_in_credit
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [CREDIT_W-1:0] credit [4];
  logic [3:0]          has_credit;
  logic [3:0]          eligible;
  logic [3:0]          granted;
  logic [1:0]          grant_source [4];
  logic [3:0]          grant_valid;
  logic [3:0]          bare_marker;
  logic                marker_send;
  logic [TAG_W-1:0]    age;

  // Eligibility. A head waits while another lane's tag is of an earlier beat,
  // whatever that lane holds, because its next entry can update the same
  // pixel. The tag difference stays below half the tag range because no
  // lane holds more entries than the queue depth.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      eligible[j] = head_update[j];
      for (int k = 0; k < 4; k++) begin
        age = head_tag[TAG_W*j +: TAG_W] - head_tag[TAG_W*k +: TAG_W];
        if (k != j && age != '0 && !age[TAG_W-1])
          eligible[j] = 1'b0;
      end
    end
  end

  // Grants, lowest eligible slot first for each destination
  always_comb begin
    granted = '0;
    for (int d = 0; d < 4; d++) begin
      grant_valid[d]  = 1'b0;
      grant_source[d] = '0;
      for (int j = 3; j >= 0; j--) begin
        if (eligible[j] && head_dest[2*j +: 2] == 2'(d)) begin
          grant_valid[d]  = has_credit[d];
          grant_source[d] = 2'(j);
        end
      end
      if (grant_valid[d])
        granted[grant_source[d]] = 1'b1;
    end
  end

  // End markers go out together once every head is a bare marker
  assign bare_marker = head_last & ~head_update;
  assign marker_send = (&bare_marker) && (&has_credit);

  // An update that carries the marker leaves the marker behind at the head
  assign pop_entry    = {4{marker_send}} | (granted & ~head_last);
  assign clear_update = granted & head_last;

  // Destination registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_in_valid <= '0;
      upd_in_last  <= '0;
    end else begin
      upd_in_valid <= grant_valid;
      upd_in_last  <= {4{marker_send}};
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++)
      if (grant_valid[d])
        upd_in_data[43*d +: 43] <= head_payload[43*grant_source[d] +: 43];
  end

  // Credits
  always_comb begin
    for (int d = 0; d < 4; d++)
      has_credit[d] = (credit[d] != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++)
        credit[d] <= CREDIT_W'(CREDITS);
    end else begin
      for (int d = 0; d < 4; d++)
        credit[d] <= credit[d] - CREDIT_W'(grant_valid[d] || marker_send) + CREDIT_W'(upd_in_credit[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < 4; d++)
        assert (credit[d] <= CREDIT_W'(CREDITS));
      assert (!(marker_send && |grant_valid));
    end
  end

endmodule
