// ============================================================================
// four_state_partition_tb.sv : unknown outputs of dpr_partition after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_partition_tb;

  // The top's core reset at its minimum length reaches the partition, behind
  // its synchronizer and distribution flops, for the same number of edges.
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 320;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  // The clock leaves X for 0 after time zero, so that every flop sees its
  // first rising edge as a known one
  logic clk = 1'bx;

  initial begin
    #0.5 clk = 1'b0;
    forever #1 clk = ~clk;
  end

  logic        rst_n             = 1'b0;
  logic [7:0]  scan_in           = 'x;
  wire  [7:0]  scan_out;
  logic        cfg_we            = 1'b0;
  logic [3:0]  cfg_addr          = 'x;
  logic [31:0] cfg_data          = 'x;
  logic        rec_valid         = 1'b0;
  logic        rec_last          = 1'b0;
  logic [63:0] rec_data          = 'x;
  wire         upd_out_valid;
  wire         upd_out_last;
  wire  [44:0] upd_out_data;
  logic        upd_in_valid      = 1'b0;
  logic        upd_in_last       = 1'b0;
  logic [42:0] upd_in_data       = 'x;
  wire         upd_in_credit;
  wire         marker_done;
  logic        drain_start       = 1'b0;
  wire         pix_valid;
  wire  [31:0] pix_data;
  wire         halo_w_valid;
  wire  [31:0] halo_w_data;
  wire         halo_e_valid;
  wire  [31:0] halo_e_data;
  logic        halo_from_w_valid = 1'b0;
  logic [31:0] halo_from_w_data  = 'x;
  logic        halo_from_e_valid = 1'b0;
  logic [31:0] halo_from_e_data  = 'x;
  logic        bist_req          = 1'b0;
  wire         bist_done;
  wire  [3:0]  bist_fail;
  wire         idle;

  dpr_partition dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .rec_valid         (rec_valid),
    .rec_last          (rec_last),
    .rec_data          (rec_data),
    .upd_out_valid     (upd_out_valid),
    .upd_out_last      (upd_out_last),
    .upd_out_data      (upd_out_data),
    .upd_in_valid      (upd_in_valid),
    .upd_in_last       (upd_in_last),
    .upd_in_data       (upd_in_data),
    .upd_in_credit     (upd_in_credit),
    .marker_done       (marker_done),
    .drain_start       (drain_start),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .halo_w_valid      (halo_w_valid),
    .halo_w_data       (halo_w_data),
    .halo_e_valid      (halo_e_valid),
    .halo_e_data       (halo_e_data),
    .halo_from_w_valid (halo_from_w_valid),
    .halo_from_w_data  (halo_from_w_data),
    .halo_from_e_valid (halo_from_e_valid),
    .halo_from_e_data  (halo_from_e_data),
    .bist_req          (bist_req),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .idle              (idle)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 9;

  wire [CONTROLS-1:0] control = {
    upd_out_valid, upd_out_last, upd_in_credit, marker_done, pix_valid,
    halo_w_valid, halo_e_valid, bist_done, idle
  };

  string control_name [CONTROLS] = '{
    "idle", "bist_done", "halo_e_valid", "halo_w_valid", "pix_valid",
    "marker_done", "upd_in_credit", "upd_out_last", "upd_out_valid"
  };

  // ==========================================================================
  // Checks
  // ==========================================================================

  int edges       = 0;
  bit checking    = 1'b0;
  int released_at = -1;
  int unknown_count [CONTROLS];
  int unknown_first [CONTROLS];
  int failures    = 0;

  always @(posedge clk)
    edges++;

  initial
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      unknown_first[index] = -1;
    end

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0)
            unknown_first[index] = edges - released_at;
          unknown_count[index]++;
        end
      end
    end
  end

`ifdef FORCE_UNKNOWN
  // Self-test: a control flop loses its value once, well after reset, so
  // that no reset gating masks it
  initial begin
    wait (released_at >= 0 && edges == released_at + 40);
    #0.1;
    `FORCE_UNKNOWN = 1'bx;
    $display("FOUR-STATE self-test: X written into one control flop at edge %0d", edges);
  end
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    wait (edges == RESET_CYCLES);
    @(negedge clk);
    rst_n       = 1'b1;
    released_at = edges;
    checking    = 1'b1;
    $display("FOUR-STATE rst_n low for %0d clk edges, released at edge %0d", RESET_CYCLES, released_at);

    wait (edges == released_at + RUN_CYCLES);
    @(negedge clk);
    checking = 1'b0;

    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_count[index] != 0) begin
        $display("FOUR-STATE %-16s unknown in %0d cycles, first %0d cycles after release",
                 control_name[index], unknown_count[index], unknown_first[index]);
        failures++;
      end else begin
        $display("FOUR-STATE %-16s known in every cycle", control_name[index]);
      end
    end

    if (idle !== 1'b1) begin
      $display("FOUR-STATE idle is %b %0d cycles after release, the clear pass has not ended",
               idle, RUN_CYCLES);
      failures++;
    end
    $display("FOUR-STATE data outputs at the end: pix_data %h, upd_out_data %h, bist_fail %h",
             pix_data, upd_out_data, bist_fail);
    $display("FOUR-STATE %s, %0d cycles checked after release", failures == 0 ? "PASS" : "FAIL", RUN_CYCLES);
    $finish;
  end

endmodule
