// ============================================================================
// dpr_partition.sv : one quarter of the tile with lane and banks
// ============================================================================

module dpr_partition #(
  parameter int MERGE_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        rec_valid,
  input  logic        rec_last,
  input  logic [63:0] rec_data,
  output logic        upd_out_valid,
  output logic        upd_out_last,
  output logic [44:0] upd_out_data,
  input  logic        upd_in_valid,
  input  logic        upd_in_last,
  input  logic [42:0] upd_in_data,
  output logic        upd_in_credit,
  output logic        marker_done,
  input  logic        drain_start,
  output logic        pix_valid,
  output logic [31:0] pix_data,
  output logic        halo_w_valid,
  output logic [31:0] halo_w_data,
  output logic        halo_e_valid,
  output logic [31:0] halo_e_data,
  input  logic        halo_from_w_valid,
  input  logic [31:0] halo_from_w_data,
  input  logic        halo_from_e_valid,
  input  logic [31:0] halo_from_e_data,
  input  logic        bist_req,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  output logic        idle
);

  // A client request reaches the bank input flops at the end of its cycle,
  // the macro acts one edge later and the read register one edge after that.
  localparam int BANK_READ_LATENCY = 3;

  // The flow stitches the chains
  assign scan_out = '0;

  // ==========================================================================
  // Input flops
  // ==========================================================================

  logic        cfg_we_q;
  logic [3:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        rec_valid_q;
  logic        rec_last_q;
  logic [63:0] rec_data_q;
  logic        upd_in_valid_q;
  logic        upd_in_last_q;
  logic [42:0] upd_in_data_q;
  logic        drain_start_q;
  logic        halo_from_w_valid_q;
  logic [31:0] halo_from_w_data_q;
  logic        halo_from_e_valid_q;
  logic [31:0] halo_from_e_data_q;
  logic        bist_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_we_q            <= 1'b0;
      rec_valid_q         <= 1'b0;
      rec_last_q          <= 1'b0;
      upd_in_valid_q      <= 1'b0;
      upd_in_last_q       <= 1'b0;
      drain_start_q       <= 1'b0;
      halo_from_w_valid_q <= 1'b0;
      halo_from_e_valid_q <= 1'b0;
      bist_req_q          <= 1'b0;
    end else begin
      cfg_we_q            <= cfg_we;
      rec_valid_q         <= rec_valid;
      rec_last_q          <= rec_last;
      upd_in_valid_q      <= upd_in_valid;
      upd_in_last_q       <= upd_in_last;
      drain_start_q       <= drain_start;
      halo_from_w_valid_q <= halo_from_w_valid;
      halo_from_e_valid_q <= halo_from_e_valid;
      bist_req_q          <= bist_req;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q         <= cfg_addr;
    cfg_data_q         <= cfg_data;
    rec_data_q         <= rec_data;
    upd_in_data_q      <= upd_in_data;
    halo_from_w_data_q <= halo_from_w_data;
    halo_from_e_data_q <= halo_from_e_data;
  end

  // ==========================================================================
  // Configuration words
  // ==========================================================================

  logic [15:0] r00;
  logic [15:0] r01;
  logic [15:0] r02;
  logic [15:0] r10;
  logic [15:0] r11;
  logic [15:0] r12;
  logic [15:0] r20;
  logic [15:0] r21;
  logic [15:0] r22;
  logic [15:0] tx;
  logic [15:0] ty;
  logic [15:0] tz;
  logic [15:0] focal;
  logic [15:0] focal_inv;
  logic [11:0] cx;
  logic [11:0] cy;
  logic [11:0] origin_x;
  logic [11:0] origin_y;
  logic [15:0] consist;
  logic [3:0]  min_neighbors;

  always_ff @(posedge clk) begin
    if (cfg_we_q) begin
      case (cfg_addr_q)
        4'd0: begin
          r00 <= cfg_data_q[15:0];
          r01 <= cfg_data_q[31:16];
        end
        4'd1: begin
          r02 <= cfg_data_q[15:0];
          r10 <= cfg_data_q[31:16];
        end
        4'd2: begin
          r11 <= cfg_data_q[15:0];
          r12 <= cfg_data_q[31:16];
        end
        4'd3: begin
          r20 <= cfg_data_q[15:0];
          r21 <= cfg_data_q[31:16];
        end
        4'd4: begin
          r22 <= cfg_data_q[15:0];
          tx  <= cfg_data_q[31:16];
        end
        4'd5: begin
          ty <= cfg_data_q[15:0];
          tz <= cfg_data_q[31:16];
        end
        4'd6: begin
          focal     <= cfg_data_q[15:0];
          focal_inv <= cfg_data_q[31:16];
        end
        4'd7: begin
          cx <= cfg_data_q[11:0];
          cy <= cfg_data_q[27:16];
        end
        4'd8: begin
          origin_x <= cfg_data_q[11:0];
          origin_y <= cfg_data_q[27:16];
        end
        4'd9: begin
          consist       <= cfg_data_q[15:0];
          min_neighbors <= cfg_data_q[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Clear pass and BIST control
  // ==========================================================================

  logic       clear_active;
  logic [7:0] clear_addr;
  logic       bist_run;
  logic       bist_req_seen;
  logic       idle_now;
  logic       march_done;
  logic [3:0] march_fail;

  // Every word is cleared after reset and after BIST, ended or aborted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_addr    <= '0;
      bist_run      <= 1'b0;
      bist_req_seen <= 1'b0;
    end else begin
      bist_req_seen <= bist_req_q;

      if (bist_req_q && !bist_req_seen && idle_now)
        bist_run <= 1'b1;
      else if (!bist_req_q)
        bist_run <= 1'b0;

      if (bist_run && !bist_req_q) begin
        clear_active <= 1'b1;
        clear_addr   <= '0;
      end else if (clear_active) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255)
          clear_active <= 1'b0;
      end
    end
  end

  logic       march_ce;
  logic       march_we;
  logic [7:0] march_addr;
  logic [63:0] march_wdata;
  logic [255:0] bank_rdata;

  dpr_march #(
    .ADDR_W       (8),
    .DATA_W       (64),
    .NUM_MEMS     (4),
    .READ_LATENCY (BANK_READ_LATENCY)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_run),
    .done      (march_done),
    .fail      (march_fail),
    .mem_ce    (march_ce),
    .mem_we    (march_we),
    .mem_addr  (march_addr),
    .mem_wdata (march_wdata),
    .mem_rdata (bank_rdata)
  );

  // ==========================================================================
  // Warp lane
  // ==========================================================================

  logic        lane_clk;
  logic        lane_active;
  logic        lane_valid;
  logic        lane_last;
  logic [44:0] lane_update;

  // The first reset edge sets clear_active, which holds the gate open for
  // the rest of the reset. rst_n itself stays out of the enable, because the
  // gate is clocked near the root and the port's budget assumes a register
  // clocked at the mean arrival.
  dpr_clock_gate #(
    .DRIVE (1)
  ) u_lane_gate (
    .clk         (clk),
    .enable      (lane_active || rec_valid_q || clear_active || bist_run),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  dpr_warp_lane u_lane (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .r00        (r00),
    .r01        (r01),
    .r02        (r02),
    .r10        (r10),
    .r11        (r11),
    .r12        (r12),
    .r20        (r20),
    .r21        (r21),
    .r22        (r22),
    .tx         (tx),
    .ty         (ty),
    .tz         (tz),
    .focal      (focal),
    .focal_inv  (focal_inv),
    .cx         (cx),
    .cy         (cy),
    .origin_x   (origin_x),
    .origin_y   (origin_y),
    .in_valid   (rec_valid_q),
    .in_last    (rec_last_q),
    .in_record  (rec_data_q),
    .out_valid  (lane_valid),
    .out_last   (lane_last),
    .out_update (lane_update),
    .active     (lane_active)
  );

  // ==========================================================================
  // Update input FIFO and dispatch
  // ==========================================================================

  // An entry is an update, or the end marker when its last bit is set
  logic        fifo_push;
  logic        fifo_pop;
  logic [43:0] fifo_head;
  logic        fifo_empty;
  logic        fifo_full;

  assign fifo_push = upd_in_valid_q || upd_in_last_q;

  dpr_fifo #(
    .WIDTH (44),
    .DEPTH (dpr_pkg::UPD_IN_CREDITS)
  ) u_update_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data ({upd_in_last_q, upd_in_data_q}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  logic                   head_marker;
  logic [1:0]             head_bank;
  logic [1:0]             head_unit;
  logic [MERGE_UNITS-1:0] unit_push;
  logic [MERGE_UNITS-1:0] unit_ready;
  logic [MERGE_UNITS-1:0] unit_busy;
  logic                   merge_busy;
  logic                   marker_retire;

  // Bank {row[0], column[0]} belongs to unit bank mod MERGE_UNITS
  assign head_marker = fifo_head[43];
  assign head_bank   = {fifo_head[32], fifo_head[38]};
  assign head_unit   = 2'(head_bank % 2'(MERGE_UNITS));
  assign merge_busy  = |unit_busy;

  // The marker waits at the head until every earlier update is written
  assign marker_retire = !fifo_empty && head_marker && !merge_busy;

  always_comb begin
    unit_push = '0;
    for (int unit = 0; unit < MERGE_UNITS; unit++)
      unit_push[unit] = !fifo_empty && !head_marker && head_unit == 2'(unit) && unit_ready[unit];
  end

  assign fifo_pop = |unit_push || marker_retire;

  // ==========================================================================
  // Merge units
  // ==========================================================================

  logic             unit_ce     [MERGE_UNITS];
  logic             unit_we     [MERGE_UNITS];
  logic [1:0]       unit_bank   [MERGE_UNITS];
  logic [7:0]       unit_addr   [MERGE_UNITS];
  logic [63:0]      unit_wdata  [MERGE_UNITS];

  for (genvar unit = 0; unit < MERGE_UNITS; unit++) begin : g_unit
    dpr_merge_unit #(
      .MERGE_UNITS (MERGE_UNITS),
      .UNIT        (unit)
    ) u_merge (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_valid    (unit_push[unit]),
      .in_update   (fifo_head[42:0]),
      .in_ready    (unit_ready[unit]),
      .bank_ce     (unit_ce[unit]),
      .bank_we     (unit_we[unit]),
      .bank_select (unit_bank[unit]),
      .bank_addr   (unit_addr[unit]),
      .bank_wdata  (unit_wdata[unit]),
      .bank_rdata  (bank_rdata),
      .busy        (unit_busy[unit])
    );
  end

  // ==========================================================================
  // Regularizer
  // ==========================================================================

  logic         drain_busy;
  logic [3:0]   drain_ce;
  logic [3:0]   drain_we;
  logic [31:0]  drain_addr;
  logic [255:0] drain_wdata;
  logic         drain_pix_valid;
  logic [31:0]  drain_pix_data;
  logic         drain_halo_w_valid;
  logic [31:0]  drain_halo_w_data;
  logic         drain_halo_e_valid;
  logic [31:0]  drain_halo_e_data;

  dpr_regularizer #(
    .READ_LATENCY (BANK_READ_LATENCY)
  ) u_regularizer (
    .clk               (clk),
    .rst_n             (rst_n),
    .consist           (consist),
    .min_neighbors     (min_neighbors),
    .start             (drain_start_q),
    .busy              (drain_busy),
    .bank_ce           (drain_ce),
    .bank_we           (drain_we),
    .bank_addr         (drain_addr),
    .bank_wdata        (drain_wdata),
    .bank_rdata        (bank_rdata),
    .pix_valid         (drain_pix_valid),
    .pix_data          (drain_pix_data),
    .halo_w_valid      (drain_halo_w_valid),
    .halo_w_data       (drain_halo_w_data),
    .halo_e_valid      (drain_halo_e_valid),
    .halo_e_data       (drain_halo_e_data),
    .halo_from_w_valid (halo_from_w_valid_q),
    .halo_from_w_data  (halo_from_w_data_q),
    .halo_from_e_valid (halo_from_e_valid_q),
    .halo_from_e_data  (halo_from_e_data_q)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Clients ahead of the bank input flops: clear pass, BIST engine,
  // regularizer, then the owning merge unit
  logic [3:0] unit_hit [MERGE_UNITS];

  always_comb begin
    for (int unit = 0; unit < MERGE_UNITS; unit++)
      for (int bank = 0; bank < 4; bank++)
        unit_hit[unit][bank] = unit_ce[unit] && unit_bank[unit] == 2'(bank);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int OWNER = bank % MERGE_UNITS;

    logic        req_ce;
    logic        req_we;
    logic [7:0]  req_addr;
    logic [63:0] req_wdata;

    always_comb begin
      if (clear_active) begin
        req_ce    = 1'b1;
        req_we    = 1'b1;
        req_addr  = clear_addr;
        req_wdata = '0;
      end else if (bist_run) begin
        req_ce    = march_ce;
        req_we    = march_we;
        req_addr  = march_addr;
        req_wdata = march_wdata;
      end else if (drain_ce[bank]) begin
        req_ce    = 1'b1;
        req_we    = drain_we[bank];
        req_addr  = drain_addr[8*bank +: 8];
        req_wdata = drain_wdata[64*bank +: 64];
      end else begin
        req_ce    = unit_hit[OWNER][bank];
        req_we    = unit_we[OWNER];
        req_addr  = unit_addr[OWNER];
        req_wdata = unit_wdata[OWNER];
      end
    end

    dpr_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .hold_open (clear_active || bist_run),
      .req_ce    (req_ce),
      .req_we    (req_we),
      .req_addr  (req_addr),
      .req_wdata (req_wdata),
      .rdata     (bank_rdata[64*bank +: 64])
    );

    // One client per bank and cycle
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($onehot0({clear_active, bist_run && march_ce, drain_ce[bank], unit_hit[OWNER][bank]}));
      end
    end
  end

  // ==========================================================================
  // Progress and idle
  // ==========================================================================

  logic scatter_busy;

  assign scatter_busy = rec_valid_q || lane_active || upd_out_valid || upd_in_valid_q || upd_in_last_q
                     || !fifo_empty || merge_busy;
  assign idle_now     = !clear_active && !scatter_busy && !drain_busy && !bist_run;

  // ==========================================================================
  // Output flops
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_out_valid <= 1'b0;
      upd_out_last  <= 1'b0;
      upd_in_credit <= 1'b0;
      marker_done   <= 1'b0;
      pix_valid     <= 1'b0;
      halo_w_valid  <= 1'b0;
      halo_e_valid  <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= '0;
      idle          <= 1'b0;
    end else begin
      upd_out_valid <= lane_valid;
      upd_out_last  <= lane_last;
      upd_in_credit <= fifo_pop;
      if (marker_retire)
        marker_done <= 1'b1;
      else if (drain_start_q)
        marker_done <= 1'b0;
      pix_valid     <= drain_pix_valid;
      halo_w_valid  <= drain_halo_w_valid;
      halo_e_valid  <= drain_halo_e_valid;
      bist_done     <= bist_run && march_done;
      bist_fail     <= (bist_run && march_done) ? march_fail : 4'd0;
      idle          <= idle_now;
    end
  end

  always_ff @(posedge clk) begin
    upd_out_data <= lane_update;
    pix_data     <= drain_pix_data;
    halo_w_data  <= drain_halo_w_data;
    halo_e_data  <= drain_halo_e_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(upd_in_valid_q && upd_in_last_q));
      assert (!(fifo_push && fifo_full && !fifo_pop));
      assert (!(drain_start_q && (scatter_busy || drain_busy)));
    end
  end

endmodule
