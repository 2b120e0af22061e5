// ============================================================================
// dpr_core_control.sv : tile, drain and BIST sequencing on clk
// ============================================================================

module dpr_core_control #(
  parameter int CHECK_CYCLES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,

  // Register block
  input  logic        arm,
  output logic        take_ack,
  output logic        core_in_reset,
  input  logic        bist_req,
  output logic        bist_ack,
  output logic        bist_pass,
  output logic        bist_refused,
  output logic        bist_aborted,
  output logic [19:0] bist_map,
  output logic        tile_pending,
  input  logic        tile_ack,
  output logic        set_held,
  output logic        busy,
  output logic        bist_run,

  // Record distribution
  output logic        tile_go,
  input  logic        first_pop,
  output logic        take_start,
  input  logic        take_done,

  // Ingress
  input  logic        buffer_empty,
  output logic        accept_enable,

  // Partitions
  input  logic [3:0]  marker_done,
  output logic        drain_start,
  input  logic [3:0]  part_idle,
  output logic        part_bist_req,
  input  logic [3:0]  part_bist_done,
  input  logic [15:0] part_bist_fail,

  // Ingress buffer BIST
  output logic        march_start,
  input  logic        march_done,
  input  logic [3:0]  march_fail,

  // Egress
  input  logic        tile_end
);

  typedef enum logic [1:0] {
    TILE_IDLE,
    TILE_SCATTER,
    TILE_DRAIN
  } tile_state_t;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_CHECK,
    BIST_RUN,
    BIST_CLEAR
  } bist_state_t;

  localparam int WAIT_W = $clog2(CHECK_CYCLES);

  tile_state_t  tile_state;
  bist_state_t  bist_state;
  logic         arm_q;
  logic         bist_req_q;
  logic         tile_ack_q;
  logic         markers_q;
  logic [3:0]   idle_q;
  logic [3:0]   bist_done_q;
  logic [15:0]  bist_fail_q;
  logic         core_ready;
  logic         taking;
  logic         take_valid;
  logic         take_allowed;
  logic         tile_uncounted;
  logic         bist_active;
  logic         bist_pending;
  logic         block_idle;
  logic [WAIT_W-1:0] wait_count;
  logic         check_done;
  logic         start_event;
  logic         refuse_event;
  logic         finish_event;
  logic [19:0]  finish_map;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q       <= 1'b0;
      markers_q   <= 1'b0;
      idle_q      <= '0;
      bist_done_q <= '0;
    end else begin
      arm_q       <= arm;
      markers_q   <= &marker_done;
      idle_q      <= part_idle;
      bist_done_q <= part_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_q <= part_bist_fail;
  end

  // Core ready after the clear pass
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_ready <= 1'b0;
    else if (&idle_q)
      core_ready <= 1'b1;
  end

  assign core_in_reset = !core_ready;

  // ==========================================================================
  // Configuration take
  // ==========================================================================

  assign bist_pending = bist_req_q && !bist_ack && !bist_active;
  assign take_allowed = arm_q && !set_held && !taking && !take_ack && core_ready &&
                        (bist_state == BIST_IDLE) && !bist_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_start <= 1'b0;
      taking     <= 1'b0;
      take_valid <= 1'b0;
      take_ack   <= 1'b0;
      set_held   <= 1'b0;
    end else begin
      take_start <= take_allowed;

      // A set is taken only if ARM stayed up for the whole copy
      if (take_allowed) begin
        taking     <= 1'b1;
        take_valid <= 1'b1;
      end else if (taking && !arm_q) begin
        take_valid <= 1'b0;
      end

      if (take_done) begin
        taking <= 1'b0;
        if (take_valid && arm_q) begin
          set_held <= 1'b1;
          take_ack <= 1'b1;
        end
      end

      if (take_ack && !arm_q)
        take_ack <= 1'b0;

      if (tile_end)
        set_held <= 1'b0;
    end
  end

  // ==========================================================================
  // Tile sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_state  <= TILE_IDLE;
      drain_start <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      case (tile_state)
        TILE_IDLE: begin
          if (first_pop)
            tile_state <= TILE_SCATTER;
        end
        TILE_SCATTER: begin
          if (markers_q) begin
            tile_state  <= TILE_DRAIN;
            drain_start <= 1'b1;
          end
        end
        TILE_DRAIN: begin
          if (tile_end)
            tile_state <= TILE_IDLE;
        end
        default: tile_state <= TILE_IDLE;
      endcase
    end
  end

  assign tile_go = set_held && (tile_state == TILE_IDLE);
  assign busy    = (tile_state != TILE_IDLE);

  // A tile that runs through a control reset is not counted. Its end clears
  // the flag first, also inside the reset, so the next tile counts again.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_uncounted <= 1'b0;
    else if (tile_end)
      tile_uncounted <= 1'b0;
    else if (!ctl_rst_n && tile_state != TILE_IDLE)
      tile_uncounted <= 1'b1;
  end

  // Completed tile event, kept through a core reset
  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      tile_ack_q   <= 1'b0;
      tile_pending <= 1'b0;
    end else begin
      tile_ack_q <= tile_ack;
      if (tile_end && !tile_uncounted)
        tile_pending <= 1'b1;
      else if (tile_ack_q)
        tile_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // BIST sequence
  // ==========================================================================

  assign block_idle = core_ready && buffer_empty && !set_held && !taking &&
                      (tile_state == TILE_IDLE) && (&idle_q);

  assign check_done   = (bist_state == BIST_CHECK) && bist_req_q &&
                        (wait_count == WAIT_W'(CHECK_CYCLES - 1));
  assign start_event  = check_done && block_idle;
  assign refuse_event = check_done && !block_idle;
  assign finish_event = (bist_state == BIST_RUN) && (&bist_done_q) && march_done;
  assign finish_map   = {march_fail, bist_fail_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state    <= BIST_IDLE;
      wait_count    <= '0;
      part_bist_req <= 1'b0;
      march_start   <= 1'b0;
    end else begin
      case (bist_state)
        BIST_IDLE: begin
          wait_count <= '0;
          if (bist_pending)
            bist_state <= BIST_CHECK;
        end

        // Ready is already low here; wait for beats still in flight to land
        // in the buffer before judging it empty
        BIST_CHECK: begin
          wait_count <= wait_count + 1'b1;
          if (!bist_req_q || refuse_event) begin
            bist_state <= BIST_IDLE;
          end else if (start_event) begin
            bist_state    <= BIST_RUN;
            part_bist_req <= 1'b1;
            march_start   <= 1'b1;
          end
        end

        // An abort waits until every partition has left idle, so that none
        // misses the request edge
        BIST_RUN: begin
          if (finish_event || (!bist_req_q && idle_q == '0)) begin
            bist_state    <= BIST_CLEAR;
            part_bist_req <= 1'b0;
            march_start   <= 1'b0;
          end
        end

        BIST_CLEAR: begin
          if (&idle_q)
            bist_state <= BIST_IDLE;
        end

        default: bist_state <= BIST_IDLE;
      endcase
    end
  end

  assign bist_run      = (bist_state == BIST_RUN) || (bist_state == BIST_CLEAR);
  assign accept_enable = core_ready && (bist_state == BIST_IDLE) && !bist_pending;

  // BIST handshake, kept through a core reset so that an abort is reported
  always_ff @(posedge clk) begin
    if (!ctl_rst_n) begin
      bist_req_q   <= 1'b0;
      bist_ack     <= 1'b0;
      bist_active  <= 1'b0;
      bist_pass    <= 1'b0;
      bist_refused <= 1'b0;
      bist_aborted <= 1'b0;
      bist_map     <= '0;
    end else begin
      bist_req_q <= bist_req;
      if (!rst_n && bist_active) begin
        bist_ack     <= 1'b1;
        bist_active  <= 1'b0;
        bist_pass    <= 1'b0;
        bist_refused <= 1'b0;
        bist_aborted <= 1'b1;
      end else if (finish_event) begin
        bist_ack     <= 1'b1;
        bist_active  <= 1'b0;
        bist_pass    <= (finish_map == '0);
        bist_refused <= 1'b0;
        bist_aborted <= 1'b0;
        bist_map     <= finish_map;
      end else if (refuse_event) begin
        bist_ack     <= 1'b1;
        bist_pass    <= 1'b0;
        bist_refused <= 1'b1;
        bist_aborted <= 1'b0;
      end else begin
        if (start_event)
          bist_active <= 1'b1;
        if (bist_ack && !bist_req_q)
          bist_ack <= 1'b0;
      end
    end
  end

endmodule
