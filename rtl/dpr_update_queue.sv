// ============================================================================
// dpr_update_queue.sv : per-lane update queue with crossbar head register
// ============================================================================

module dpr_update_queue #(
  parameter int L_WARP_PINS = 2,
  parameter int QUEUE_DEPTH = 16,
  parameter int TAG_W       = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Record register of this lane
  input  logic                              rec_valid,

  // Lane output at the partition pins
  input  logic                              upd_out_valid,
  input  logic                              upd_out_last,
  input  logic [44:0]                       upd_out_data,

  // Occupancy for the lane credit
  output logic [$clog2(QUEUE_DEPTH+1)-1:0]  count,

  // Head
  output logic                              head_update,
  output logic                              head_last,
  output logic [1:0]                        head_dest,
  output logic [42:0]                       head_payload,
  output logic [TAG_W-1:0]                  head_tag,
  input  logic                              pop_entry,
  input  logic                              clear_update
);

  localparam int COUNT_W     = $clog2(QUEUE_DEPTH + 1);
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int PTR_W       = $clog2(STORE_DEPTH);
  localparam int ENTRY_W     = 47;

  logic [L_WARP_PINS:1]  rec_pipe;
  logic                  push;
  logic [ENTRY_W-1:0]    incoming;
  logic [ENTRY_W-1:0]    storage [STORE_DEPTH];
  logic [PTR_W-1:0]      write_ptr;
  logic [PTR_W-1:0]      read_ptr;
  logic [COUNT_W-1:0]    store_count;
  logic                  head_valid;
  logic                  head_has_update;
  logic                  head_has_marker;
  logic                  head_bubble;
  logic                  head_pop;
  logic                  head_free;
  logic                  load_from_store;
  logic                  load_bypass;

  // Push strobe. Every beat leaves one entry in every lane, an empty one
  // when the lane dropped its record, so that the pop count of a lane is the
  // beat number of its head.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_pipe <= '0;
    else
      rec_pipe <= L_WARP_PINS'({rec_pipe, rec_valid});
  end

  assign push     = rec_pipe[L_WARP_PINS];
  assign incoming = {upd_out_valid, upd_out_last, upd_out_data};

  // Head control
  assign head_bubble     = head_valid && !head_has_update && !head_has_marker;
  assign head_pop        = head_bubble || pop_entry;
  assign head_free       = !head_valid || head_pop;
  assign load_from_store = head_free && (store_count != '0);
  assign load_bypass     = head_free && (store_count == '0) && push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      head_has_update <= 1'b0;
      head_has_marker <= 1'b0;
    end else if (load_from_store) begin
      head_valid      <= 1'b1;
      head_has_update <= storage[read_ptr][46];
      head_has_marker <= storage[read_ptr][45];
    end else if (load_bypass) begin
      head_valid      <= 1'b1;
      head_has_update <= upd_out_valid;
      head_has_marker <= upd_out_last;
    end else if (head_pop) begin
      head_valid      <= 1'b0;
    end else if (clear_update) begin
      head_has_update <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_store)
      {head_dest, head_payload} <= storage[read_ptr][44:0];
    else if (load_bypass)
      {head_dest, head_payload} <= upd_out_data;
  end

  assign head_update = head_valid && head_has_update;
  assign head_last   = head_valid && head_has_marker;

  // Storage behind the head. Every push writes the entry at the write
  // pointer, also when it goes straight to the head; the read pointer then
  // steps past it in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      store_count <= '0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (load_from_store || load_bypass)
        read_ptr <= (read_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      store_count <= store_count + COUNT_W'(push && !load_bypass) - COUNT_W'(load_from_store);
    end
  end

  // One clock gate per entry takes the place of a load multiplexer on every
  // bit, which would double the size of the queue
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] value;

    dpr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_ptr == PTR_W'(entry)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= incoming;
    end

    assign storage[entry] = value;
  end

  // Occupancy and beat tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      head_tag <= '0;
    end else begin
      count    <= count + COUNT_W'(push) - COUNT_W'(head_pop);
      head_tag <= head_tag + TAG_W'(head_pop);
    end
  end

  // Lane alignment and bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (push || !(upd_out_valid || upd_out_last));
      assert (!(push && !load_bypass && !load_from_store && store_count == COUNT_W'(STORE_DEPTH)));
      assert (!(pop_entry && !head_valid));
      assert (!(clear_update && !(head_has_update && head_has_marker)));
    end
  end

endmodule
