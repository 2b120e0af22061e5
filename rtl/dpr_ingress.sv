// ============================================================================
// dpr_ingress.sv : west input registers and ingress buffer control
// ============================================================================

module dpr_ingress #(
  parameter int DEPTH         = 128,
  parameter int READY_LIMIT   = DEPTH - 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // West port
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // Acceptance from core control
  input  logic         accept_enable,

  // Buffer write
  output logic         write_en,
  output logic [6:0]   write_addr,
  output logic [255:0] write_data,

  // Buffer read
  input  logic         pop,
  output logic [6:0]   read_addr,
  output logic         head_last,
  output logic         empty
);

  localparam int PTR_W = $clog2(DEPTH);

  logic               tvalid_q;
  logic               tready_seen_q;
  logic               tlast_q;
  logic [255:0]       tdata_q;
  logic               tready_q;
  logic               accept;
  logic [PTR_W:0]     write_ptr;
  logic [PTR_W:0]     read_ptr;
  logic [PTR_W:0]     write_ptr_next;
  logic [PTR_W:0]     read_ptr_next;
  logic               empty_q;
  logic [PTR_W:0]     count;
  logic [DEPTH-1:0]   last_flags;

  // Input registers at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q      <= 1'b0;
      tready_seen_q <= 1'b0;
    end else begin
      tvalid_q      <= s_axis_tvalid;
      tready_seen_q <= s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    tdata_q <= s_axis_tdata;
    tlast_q <= s_axis_tlast;
  end

  assign accept = tvalid_q && tready_seen_q;

  // Pointers
  always_comb begin
    write_ptr_next = write_ptr + (PTR_W+1)'(accept);
    read_ptr_next  = read_ptr + (PTR_W+1)'(pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr  <= read_ptr_next;
    end
  end

  assign count = write_ptr - read_ptr;

  // The empty flag is formed from the next pointers and registered, so that
  // the pop decision across the strip starts from a flop. A combinational
  // flag made the pop loop about 1.27 ns long at placement.
  always_ff @(posedge clk) begin
    if (!rst_n)
      empty_q <= 1'b1;
    else
      empty_q <= (write_ptr_next == read_ptr_next);
  end

  assign empty = empty_q;

  // Last-beat flags beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_flags <= '0;
    else if (accept)
      last_flags[write_ptr[PTR_W-1:0]] <= tlast_q;
  end

  assign head_last = last_flags[read_ptr[PTR_W-1:0]];

  // Buffer write, registered again inside the macro wrappers
  assign write_en   = accept;
  assign write_addr = write_ptr[PTR_W-1:0];
  assign write_data = tdata_q;
  assign read_addr  = read_ptr[PTR_W-1:0];

  // Ready register. Three beats can still arrive after the count is read:
  // the one in the input register, the one at the pins now and the one taken
  // while the new ready value is presented.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= accept_enable && (count <= (PTR_W+1)'(READY_LIMIT));
  end

  assign s_axis_tready = tready_q && port_rst_n;

  // Buffer bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count <= (PTR_W+1)'(DEPTH));
      assert (!(pop && empty));
    end
  end

endmodule
