// ============================================================================
// mastic_dpr.sv : Mastic-DPR top level
// ============================================================================

module mastic_dpr (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         clk_ctl,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         irq,

  // Ingress stream, west edge
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // Egress stream, east edge
  output logic         m_axis_tvalid,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // Register port, north edge
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Lane latency at the partition pins, boundary flops included
  localparam int L_WARP_PINS = dpr_pkg::WARP_LATENCY + 2;

  // A record holds a queue entry from its pop until its queue count has
  // been seen, L_WARP_PINS + 5 cycles; three more keep one pop a cycle
  localparam int QUEUE_DEPTH = L_WARP_PINS + 8;
  localparam int COUNT_W     = $clog2(QUEUE_DEPTH + 1);
  localparam int TAG_W       = $clog2(QUEUE_DEPTH + 1) + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_rst_n;
  logic ingress_port_rst_n;
  logic egress_port_rst_n;
  logic core_rst_n;
  logic ctl_rst_sync_n;
  logic ctl_rst_core_n;

  dpr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_sync_rst_n)
  );

  // The stream ports lie 790 um apart, further than one register can gate
  // both within their output budgets, so each port has a synchronizer of
  // its own beside it. Where rst_n changes close to a clock edge, the two
  // ports can gate one cycle apart, both ahead of the core reset.
  dpr_reset_sync u_ingress_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (ingress_port_rst_n)
  );

  dpr_reset_sync u_egress_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (egress_port_rst_n)
  );

  dpr_reset_pipe #(
    .STAGES (2)
  ) u_core_reset_pipe (
    .clk         (clk),
    .reset_n_in  (core_sync_rst_n),
    .reset_n_out (core_rst_n)
  );

  dpr_reset_sync u_ctl_reset_sync (
    .clk         (clk_ctl),
    .reset_n_in  (ctl_rst_n),
    .reset_n_out (ctl_rst_sync_n)
  );

  // Control reset as seen by the clk flops that it clears
  dpr_reset_sync u_ctl_reset_core_sync (
    .clk         (clk),
    .reset_n_in  (ctl_rst_sync_n),
    .reset_n_out (ctl_rst_core_n)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Registers to core
  logic [319:0]          config_words;
  logic                  arm;
  logic                  take_ack;
  logic                  core_in_reset;
  logic                  bist_req;
  logic                  bist_ack;
  logic                  bist_pass;
  logic                  bist_refused;
  logic                  bist_aborted;
  logic [19:0]           bist_map;
  logic                  tile_pending;
  logic                  tile_ack;
  logic                  set_held;
  logic                  busy;
  logic                  bist_run;

  // Ingress buffer
  logic                  accept_enable;
  logic                  ingress_write_en;
  logic [6:0]            ingress_write_addr;
  logic [255:0]          ingress_write_data;
  logic [6:0]            ingress_read_addr;
  logic                  head_last;
  logic                  buffer_empty;
  logic                  pop;
  logic [255:0]          buffer_read_data;

  // BIST of the ingress macros
  logic                  march_start;
  logic                  march_done;
  logic [3:0]            march_fail;
  logic                  march_ce;
  logic                  march_we;
  logic [6:0]            march_addr;
  logic [63:0]           march_wdata;

  // Distribution and tile control
  logic                  tile_go;
  logic                  first_pop;
  logic                  take_start;
  logic                  take_done;
  logic                  cfg_we;
  logic [3:0]            cfg_addr;
  logic [31:0]           cfg_data;
  logic [3:0]            rec_valid;
  logic [3:0]            rec_last;
  logic [255:0]          rec_data;
  logic [4*COUNT_W-1:0]  queue_count;

  // Lanes and crossbar
  logic [3:0]            upd_out_valid;
  logic [3:0]            upd_out_last;
  logic [4*45-1:0]       upd_out_data;
  logic [3:0]            head_update;
  logic [3:0]            head_last_entry;
  logic [7:0]            head_dest;
  logic [4*43-1:0]       head_payload;
  logic [4*TAG_W-1:0]    head_tag;
  logic [3:0]            pop_entry;
  logic [3:0]            clear_update;
  logic [3:0]            upd_in_valid;
  logic [3:0]            upd_in_last;
  logic [4*43-1:0]       upd_in_data;
  logic [3:0]            upd_in_credit;

  // Drain, egress and BIST of the partitions
  logic [3:0]            marker_done;
  logic                  drain_start;
  logic [3:0]            pix_valid;
  logic [127:0]          pix_data;
  logic                  tile_end;
  logic                  part_bist_req;
  logic [3:0]            part_bist_done;
  logic [15:0]           part_bist_fail;
  logic [3:0]            part_idle;

  // Halo
  logic [3:0]            halo_w_valid;
  logic [127:0]          halo_w_data;
  logic [3:0]            halo_e_valid;
  logic [127:0]          halo_e_data;
  logic [3:0]            halo_from_w_valid;
  logic [127:0]          halo_from_w_data;
  logic [3:0]            halo_from_e_valid;
  logic [127:0]          halo_from_e_data;

  // Scan chains are stitched by the flow
  logic [31:0]           part_scan_out;

  assign scan_out = '0;

  // ==========================================================================
  // Register block
  // ==========================================================================

  dpr_registers u_registers (
    .clk_ctl        (clk_ctl),
    .rst_n          (ctl_rst_sync_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .config_words   (config_words),
    .arm            (arm),
    .take_ack       (take_ack),
    .core_in_reset  (core_in_reset),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .bist_pass      (bist_pass),
    .bist_refused   (bist_refused),
    .bist_aborted   (bist_aborted),
    .bist_map       (bist_map),
    .tile_pending   (tile_pending),
    .tile_ack       (tile_ack),
    .set_held       (set_held),
    .busy           (busy),
    .bist_run       (bist_run)
  );

  // ==========================================================================
  // Core control
  // ==========================================================================

  dpr_core_control u_core_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ctl_rst_n      (ctl_rst_core_n),
    .arm            (arm),
    .take_ack       (take_ack),
    .core_in_reset  (core_in_reset),
    .bist_req       (bist_req),
    .bist_ack       (bist_ack),
    .bist_pass      (bist_pass),
    .bist_refused   (bist_refused),
    .bist_aborted   (bist_aborted),
    .bist_map       (bist_map),
    .tile_pending   (tile_pending),
    .tile_ack       (tile_ack),
    .set_held       (set_held),
    .busy           (busy),
    .bist_run       (bist_run),
    .tile_go        (tile_go),
    .first_pop      (first_pop),
    .take_start     (take_start),
    .take_done      (take_done),
    .buffer_empty   (buffer_empty),
    .accept_enable  (accept_enable),
    .marker_done    (marker_done),
    .drain_start    (drain_start),
    .part_idle      (part_idle),
    .part_bist_req  (part_bist_req),
    .part_bist_done (part_bist_done),
    .part_bist_fail (part_bist_fail),
    .march_start    (march_start),
    .march_done     (march_done),
    .march_fail     (march_fail),
    .tile_end       (tile_end)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  dpr_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (ingress_port_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .accept_enable (accept_enable),
    .write_en      (ingress_write_en),
    .write_addr    (ingress_write_addr),
    .write_data    (ingress_write_data),
    .pop           (pop),
    .read_addr     (ingress_read_addr),
    .head_last     (head_last),
    .empty         (buffer_empty)
  );

  // Buffer macros, one per record slot; the March engine owns both ports
  // while BIST runs
  for (genvar slot = 0; slot < 4; slot++) begin : g_buffer
    logic        write_en;
    logic [6:0]  write_addr;
    logic [63:0] write_data;
    logic        read_en;
    logic [6:0]  read_addr;

    assign write_en   = march_start ? (march_ce && march_we) : ingress_write_en;
    assign write_addr = march_start ? march_addr : ingress_write_addr;
    assign write_data = march_start ? march_wdata : ingress_write_data[64*slot +: 64];
    assign read_en    = march_start ? (march_ce && !march_we) : pop;
    assign read_addr  = march_start ? march_addr : ingress_read_addr;

    dpr_regfile u_regfile (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .bist_active (march_start),
      .write_en    (write_en),
      .write_addr  (write_addr),
      .write_data  (write_data),
      .read_en     (read_en),
      .read_addr   (read_addr),
      .read_data   (buffer_read_data[64*slot +: 64])
    );
  end

  dpr_march #(
    .ADDR_W       (7),
    .DATA_W       (64),
    .NUM_MEMS     (4),
    .READ_LATENCY (3)
  ) u_march (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (march_start),
    .done      (march_done),
    .fail      (march_fail),
    .mem_ce    (march_ce),
    .mem_we    (march_we),
    .mem_addr  (march_addr),
    .mem_wdata (march_wdata),
    .mem_rdata (buffer_read_data)
  );

  // ==========================================================================
  // Record distribution
  // ==========================================================================

  dpr_distribution #(
    .L_WARP_PINS (L_WARP_PINS),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .CFG_WORDS   (dpr_pkg::CFG_WORDS)
  ) u_distribution (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .buffer_empty (buffer_empty),
    .head_last    (head_last),
    .pop          (pop),
    .read_data    (buffer_read_data),
    .queue_count  (queue_count),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .rec_data     (rec_data),
    .tile_go      (tile_go),
    .first_pop    (first_pop),
    .take_start   (take_start),
    .config_words (config_words),
    .take_done    (take_done),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data)
  );

  // ==========================================================================
  // Update queues and crossbar
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dpr_update_queue #(
      .L_WARP_PINS (L_WARP_PINS),
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .TAG_W       (TAG_W)
    ) u_queue (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .rec_valid     (rec_valid[lane]),
      .upd_out_valid (upd_out_valid[lane]),
      .upd_out_last  (upd_out_last[lane]),
      .upd_out_data  (upd_out_data[45*lane +: 45]),
      .count         (queue_count[COUNT_W*lane +: COUNT_W]),
      .head_update   (head_update[lane]),
      .head_last     (head_last_entry[lane]),
      .head_dest     (head_dest[2*lane +: 2]),
      .head_payload  (head_payload[43*lane +: 43]),
      .head_tag      (head_tag[TAG_W*lane +: TAG_W]),
      .pop_entry     (pop_entry[lane]),
      .clear_update  (clear_update[lane])
    );
  end

  dpr_crossbar #(
    .TAG_W   (TAG_W),
    .CREDITS (dpr_pkg::UPD_IN_CREDITS)
  ) u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .head_update   (head_update),
    .head_last     (head_last_entry),
    .head_dest     (head_dest),
    .head_payload  (head_payload),
    .head_tag      (head_tag),
    .pop_entry     (pop_entry),
    .clear_update  (clear_update),
    .upd_in_valid  (upd_in_valid),
    .upd_in_last   (upd_in_last),
    .upd_in_data   (upd_in_data),
    .upd_in_credit (upd_in_credit)
  );

  // ==========================================================================
  // Halo links
  // ==========================================================================

  assign halo_from_w_valid[0]   = 1'b0;
  assign halo_from_w_data[31:0] = '0;
  assign halo_from_e_valid[3]   = 1'b0;
  assign halo_from_e_data[127:96] = '0;

  for (genvar link = 0; link < 3; link++) begin : g_halo
    dpr_pipe #(
      .WIDTH  (32),
      .STAGES (dpr_pkg::HALO_TOP_FLOPS)
    ) u_eastward (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (halo_e_valid[link]),
      .in_data   (halo_e_data[32*link +: 32]),
      .out_valid (halo_from_w_valid[link+1]),
      .out_data  (halo_from_w_data[32*(link+1) +: 32])
    );

    dpr_pipe #(
      .WIDTH  (32),
      .STAGES (dpr_pkg::HALO_TOP_FLOPS)
    ) u_westward (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (halo_w_valid[link+1]),
      .in_data   (halo_w_data[32*(link+1) +: 32]),
      .out_valid (halo_from_e_valid[link]),
      .out_data  (halo_from_e_data[32*link +: 32])
    );
  end

  // ==========================================================================
  // Egress
  // ==========================================================================

  dpr_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (egress_port_rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .tile_end      (tile_end)
  );

  // ==========================================================================
  // Partitions, west to east
  // ==========================================================================

  dpr_partition u_part0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (8'h00),
    .scan_out          (part_scan_out[7:0]),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .rec_valid         (rec_valid[0]),
    .rec_last          (rec_last[0]),
    .rec_data          (rec_data[63:0]),
    .upd_out_valid     (upd_out_valid[0]),
    .upd_out_last      (upd_out_last[0]),
    .upd_out_data      (upd_out_data[44:0]),
    .upd_in_valid      (upd_in_valid[0]),
    .upd_in_last       (upd_in_last[0]),
    .upd_in_data       (upd_in_data[42:0]),
    .upd_in_credit     (upd_in_credit[0]),
    .marker_done       (marker_done[0]),
    .drain_start       (drain_start),
    .pix_valid         (pix_valid[0]),
    .pix_data          (pix_data[31:0]),
    .halo_w_valid      (halo_w_valid[0]),
    .halo_w_data       (halo_w_data[31:0]),
    .halo_e_valid      (halo_e_valid[0]),
    .halo_e_data       (halo_e_data[31:0]),
    .halo_from_w_valid (halo_from_w_valid[0]),
    .halo_from_w_data  (halo_from_w_data[31:0]),
    .halo_from_e_valid (halo_from_e_valid[0]),
    .halo_from_e_data  (halo_from_e_data[31:0]),
    .bist_req          (part_bist_req),
    .bist_done         (part_bist_done[0]),
    .bist_fail         (part_bist_fail[3:0]),
    .idle              (part_idle[0])
  );

  dpr_partition u_part1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (8'h00),
    .scan_out          (part_scan_out[15:8]),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .rec_valid         (rec_valid[1]),
    .rec_last          (rec_last[1]),
    .rec_data          (rec_data[127:64]),
    .upd_out_valid     (upd_out_valid[1]),
    .upd_out_last      (upd_out_last[1]),
    .upd_out_data      (upd_out_data[89:45]),
    .upd_in_valid      (upd_in_valid[1]),
    .upd_in_last       (upd_in_last[1]),
    .upd_in_data       (upd_in_data[85:43]),
    .upd_in_credit     (upd_in_credit[1]),
    .marker_done       (marker_done[1]),
    .drain_start       (drain_start),
    .pix_valid         (pix_valid[1]),
    .pix_data          (pix_data[63:32]),
    .halo_w_valid      (halo_w_valid[1]),
    .halo_w_data       (halo_w_data[63:32]),
    .halo_e_valid      (halo_e_valid[1]),
    .halo_e_data       (halo_e_data[63:32]),
    .halo_from_w_valid (halo_from_w_valid[1]),
    .halo_from_w_data  (halo_from_w_data[63:32]),
    .halo_from_e_valid (halo_from_e_valid[1]),
    .halo_from_e_data  (halo_from_e_data[63:32]),
    .bist_req          (part_bist_req),
    .bist_done         (part_bist_done[1]),
    .bist_fail         (part_bist_fail[7:4]),
    .idle              (part_idle[1])
  );

  dpr_partition u_part2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (8'h00),
    .scan_out          (part_scan_out[23:16]),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .rec_valid         (rec_valid[2]),
    .rec_last          (rec_last[2]),
    .rec_data          (rec_data[191:128]),
    .upd_out_valid     (upd_out_valid[2]),
    .upd_out_last      (upd_out_last[2]),
    .upd_out_data      (upd_out_data[134:90]),
    .upd_in_valid      (upd_in_valid[2]),
    .upd_in_last       (upd_in_last[2]),
    .upd_in_data       (upd_in_data[128:86]),
    .upd_in_credit     (upd_in_credit[2]),
    .marker_done       (marker_done[2]),
    .drain_start       (drain_start),
    .pix_valid         (pix_valid[2]),
    .pix_data          (pix_data[95:64]),
    .halo_w_valid      (halo_w_valid[2]),
    .halo_w_data       (halo_w_data[95:64]),
    .halo_e_valid      (halo_e_valid[2]),
    .halo_e_data       (halo_e_data[95:64]),
    .halo_from_w_valid (halo_from_w_valid[2]),
    .halo_from_w_data  (halo_from_w_data[95:64]),
    .halo_from_e_valid (halo_from_e_valid[2]),
    .halo_from_e_data  (halo_from_e_data[95:64]),
    .bist_req          (part_bist_req),
    .bist_done         (part_bist_done[2]),
    .bist_fail         (part_bist_fail[11:8]),
    .idle              (part_idle[2])
  );

  dpr_partition u_part3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (8'h00),
    .scan_out          (part_scan_out[31:24]),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .rec_valid         (rec_valid[3]),
    .rec_last          (rec_last[3]),
    .rec_data          (rec_data[255:192]),
    .upd_out_valid     (upd_out_valid[3]),
    .upd_out_last      (upd_out_last[3]),
    .upd_out_data      (upd_out_data[179:135]),
    .upd_in_valid      (upd_in_valid[3]),
    .upd_in_last       (upd_in_last[3]),
    .upd_in_data       (upd_in_data[171:129]),
    .upd_in_credit     (upd_in_credit[3]),
    .marker_done       (marker_done[3]),
    .drain_start       (drain_start),
    .pix_valid         (pix_valid[3]),
    .pix_data          (pix_data[127:96]),
    .halo_w_valid      (halo_w_valid[3]),
    .halo_w_data       (halo_w_data[127:96]),
    .halo_e_valid      (halo_e_valid[3]),
    .halo_e_data       (halo_e_data[127:96]),
    .halo_from_w_valid (halo_from_w_valid[3]),
    .halo_from_w_data  (halo_from_w_data[127:96]),
    .halo_from_e_valid (halo_from_e_valid[3]),
    .halo_from_e_data  (halo_from_e_data[127:96]),
    .bist_req          (part_bist_req),
    .bist_done         (part_bist_done[3]),
    .bist_fail         (part_bist_fail[15:12]),
    .idle              (part_idle[3])
  );

endmodule
