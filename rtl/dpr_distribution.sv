// ============================================================================
// dpr_distribution.sv : record distribution and configuration broadcast
// ============================================================================

module dpr_distribution #(
  parameter int L_WARP_PINS = 2,
  parameter int QUEUE_DEPTH = 16,
  parameter int CFG_WORDS   = 10
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Ingress buffer
  input  logic                          buffer_empty,
  input  logic                          head_last,
  output logic                          pop,
  input  logic [255:0]                  read_data,

  // Update queue occupancy, one count per lane
  input  logic [4*$clog2(QUEUE_DEPTH+1)-1:0] queue_count,

  // Records, one register set above each partition
  output logic [3:0]                    rec_valid,
  output logic [3:0]                    rec_last,
  output logic [255:0]                  rec_data,

  // Tile control
  input  logic                          tile_go,
  output logic                          first_pop,

  // Configuration take
  input  logic                          take_start,
  input  logic [32*CFG_WORDS-1:0]       config_words,
  output logic                          take_done,
  output logic                          cfg_we,
  output logic [3:0]                    cfg_addr,
  output logic [31:0]                   cfg_data
);

  localparam int COUNT_W    = $clog2(QUEUE_DEPTH + 1);
  localparam int READ_STAGE = 3;
  localparam int RETURN_AT  = 5 + L_WARP_PINS;

  logic                  in_tile;
  logic                  credit_ok;
  logic [COUNT_W-1:0]    inflight;
  logic [COUNT_W-1:0]    inflight_next;
  logic [COUNT_W-1:0]    inflight_after;
  logic [RETURN_AT:1]    pop_pipe;
  logic [READ_STAGE:1]   last_pipe;
  logic                  taking;
  logic [3:0]            word_index;

  // Lane credit. The queue counts are used one cycle late, so a record
  // leaves the in-flight count one cycle after it has entered its queue.
  // The credit flag is formed from the next counts and registered, so that
  // the pop decision starts from flops. It equals the flag of the registered
  // counts in every cycle.
  always_comb begin
    inflight_next  = inflight + COUNT_W'(pop) - COUNT_W'(pop_pipe[RETURN_AT]);
    inflight_after = rst_n ? inflight_next : '0;
  end

  always_ff @(posedge clk) begin
    credit_ok <= 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if ((COUNT_W+1)'(queue_count[COUNT_W*lane +: COUNT_W]) + (COUNT_W+1)'(inflight_after) >= (COUNT_W+1)'(QUEUE_DEPTH))
        credit_ok <= 1'b0;
  end

  // Pop decision
  assign pop       = !buffer_empty && credit_ok && (in_tile || tile_go);
  assign first_pop = pop && !in_tile;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_tile <= 1'b0;
    else if (pop)
      in_tile <= !head_last;
  end

  // In-flight records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pipe <= '0;
      inflight <= '0;
    end else begin
      pop_pipe <= {pop_pipe[RETURN_AT-1:1], pop};
      inflight <= inflight_next;
    end
  end

  always_ff @(posedge clk) begin
    last_pipe <= {last_pipe[READ_STAGE-1:1], head_last};
  end

  // Record registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      rec_last  <= '0;
    end else begin
      rec_valid <= {4{pop_pipe[READ_STAGE]}};
      rec_last  <= {4{pop_pipe[READ_STAGE] && last_pipe[READ_STAGE]}};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_pipe[READ_STAGE])
      rec_data <= read_data;
  end

  // Configuration broadcast, one word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking     <= 1'b0;
      word_index <= '0;
      cfg_we     <= 1'b0;
      take_done  <= 1'b0;
    end else begin
      cfg_we    <= taking;
      take_done <= taking && (word_index == 4'(CFG_WORDS - 1));
      if (take_start) begin
        taking     <= 1'b1;
        word_index <= '0;
      end else if (taking) begin
        if (word_index == 4'(CFG_WORDS - 1))
          taking <= 1'b0;
        else
          word_index <= word_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= word_index;
    cfg_data <= config_words[32*word_index +: 32];
  end

  // Credit bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take_start && taking));
      assert ((COUNT_W+1)'(inflight) <= (COUNT_W+1)'(QUEUE_DEPTH));
    end
  end

endmodule
