// ============================================================================
// dpr_registers.sv : control, status and configuration registers
// ============================================================================

module dpr_registers (
  input  logic         clk_ctl,
  input  logic         rst_n,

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
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  output logic [319:0] config_words,
  output logic         arm,
  input  logic         take_ack,
  input  logic         core_in_reset,
  output logic         bist_req,
  input  logic         bist_ack,
  input  logic         bist_pass,
  input  logic         bist_refused,
  input  logic         bist_aborted,
  input  logic [19:0]  bist_map,
  input  logic         tile_pending,
  output logic         tile_ack,
  input  logic         set_held,
  input  logic         busy,
  input  logic         bist_run
);

  // --------------------------------------------------------------------------
  // Word addresses
  // --------------------------------------------------------------------------

  localparam logic [5:0] ADDR_CTRL          = 6'h00;
  localparam logic [5:0] ADDR_STATUS        = 6'h01;
  localparam logic [5:0] ADDR_TILE_COUNT    = 6'h02;
  localparam logic [5:0] ADDR_BIST_MAP      = 6'h03;
  localparam logic [5:0] ADDR_R00           = 6'h04;
  localparam logic [5:0] ADDR_R01           = 6'h05;
  localparam logic [5:0] ADDR_R02           = 6'h06;
  localparam logic [5:0] ADDR_R10           = 6'h07;
  localparam logic [5:0] ADDR_R11           = 6'h08;
  localparam logic [5:0] ADDR_R12           = 6'h09;
  localparam logic [5:0] ADDR_R20           = 6'h0A;
  localparam logic [5:0] ADDR_R21           = 6'h0B;
  localparam logic [5:0] ADDR_R22           = 6'h0C;
  localparam logic [5:0] ADDR_TX            = 6'h0D;
  localparam logic [5:0] ADDR_TY            = 6'h0E;
  localparam logic [5:0] ADDR_TZ            = 6'h0F;
  localparam logic [5:0] ADDR_FOCAL         = 6'h10;
  localparam logic [5:0] ADDR_FOCAL_INV     = 6'h11;
  localparam logic [5:0] ADDR_CX            = 6'h12;
  localparam logic [5:0] ADDR_CY            = 6'h13;
  localparam logic [5:0] ADDR_ORIGIN_X      = 6'h14;
  localparam logic [5:0] ADDR_ORIGIN_Y      = 6'h15;
  localparam logic [5:0] ADDR_CONSIST       = 6'h16;
  localparam logic [5:0] ADDR_MIN_NEIGHBORS = 6'h17;

  // --------------------------------------------------------------------------
  // Bus port
  // --------------------------------------------------------------------------

  logic        write_enable;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [5:0]  read_word;
  logic [31:0] read_data;

  dpr_axil_slave u_axil (
    .clk            (clk_ctl),
    .rst_n          (rst_n),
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
    .write_enable   (write_enable),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_word      (read_word),
    .read_data      (read_data)
  );

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic [31:0] byte_mask;
  logic [31:0] ones_written;
  logic        ctrl_write;
  logic        status_write;
  logic        config_write;

  always_comb begin
    byte_mask    = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    ones_written = write_data & byte_mask;
    ctrl_write   = write_enable && (write_word == ADDR_CTRL);
    status_write = write_enable && (write_word == ADDR_STATUS);
    config_write = write_enable && !arm;
  end

  // --------------------------------------------------------------------------
  // Configuration set
  // --------------------------------------------------------------------------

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

  // Writes are ignored while ARM is 1, so the set that is taken is the one
  // that was armed.
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      r00           <= 16'h4000;
      r01           <= 16'h0000;
      r02           <= 16'h0000;
      r10           <= 16'h0000;
      r11           <= 16'h4000;
      r12           <= 16'h0000;
      r20           <= 16'h0000;
      r21           <= 16'h0000;
      r22           <= 16'h4000;
      tx            <= 16'h0000;
      ty            <= 16'h0000;
      tz            <= 16'h0000;
      focal         <= 16'h2000;
      focal_inv     <= 16'h8000;
      cx            <= 12'd64;
      cy            <= 12'd32;
      origin_x      <= 12'd0;
      origin_y      <= 12'd0;
      consist       <= 16'd256;
      min_neighbors <= 4'd2;
    end else if (config_write) begin
      case (write_word)
        ADDR_R00:           r00           <= (r00 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_R01:           r01           <= (r01 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_R02:           r02           <= (r02 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_R10:           r10           <= (r10 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_R11:           r11           <= (r11 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_R12:           r12           <= (r12 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_R20:           r20           <= (r20 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_R21:           r21           <= (r21 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_R22:           r22           <= (r22 & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_TX:            tx            <= (tx & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_TY:            ty            <= (ty & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_TZ:            tz            <= (tz & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_FOCAL:         focal         <= (focal & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_FOCAL_INV:     focal_inv     <= (focal_inv & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_CX:            cx            <= (cx & ~byte_mask[11:0]) | ones_written[11:0];
        ADDR_CY:            cy            <= (cy & ~byte_mask[11:0]) | ones_written[11:0];
        ADDR_ORIGIN_X:      origin_x      <= (origin_x & ~byte_mask[11:0]) | ones_written[11:0];
        ADDR_ORIGIN_Y:      origin_y      <= (origin_y & ~byte_mask[11:0]) | ones_written[11:0];
        ADDR_CONSIST:       consist       <= (consist & ~byte_mask[15:0]) | ones_written[15:0];
        ADDR_MIN_NEIGHBORS: min_neighbors <= (min_neighbors & ~byte_mask[3:0]) | ones_written[3:0];
        default:            ;
      endcase
    end
  end

  // Partition configuration words
  always_comb begin
    config_words[0*32 +: 32] = {r01, r00};
    config_words[1*32 +: 32] = {r10, r02};
    config_words[2*32 +: 32] = {r12, r11};
    config_words[3*32 +: 32] = {r21, r20};
    config_words[4*32 +: 32] = {tx, r22};
    config_words[5*32 +: 32] = {tz, ty};
    config_words[6*32 +: 32] = {focal_inv, focal};
    config_words[7*32 +: 32] = {4'd0, cy, 4'd0, cx};
    config_words[8*32 +: 32] = {4'd0, origin_y, 4'd0, origin_x};
    config_words[9*32 +: 32] = {12'd0, min_neighbors, consist};
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic tile_ie;
  logic bist_ie;

  // ARM and BIST_REQ are set by software and cleared by the core's level
  // acknowledges; a clear wins over a write in the same cycle.
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      arm      <= 1'b0;
      bist_req <= 1'b0;
      tile_ie  <= 1'b0;
      bist_ie  <= 1'b0;
    end else begin
      if (take_ack || core_in_reset)
        arm <= 1'b0;
      else if (ctrl_write && ones_written[0])
        arm <= 1'b1;

      if (bist_ack)
        bist_req <= 1'b0;
      else if (ctrl_write && ones_written[1])
        bist_req <= 1'b1;

      if (ctrl_write && write_strobe[1]) begin
        tile_ie <= write_data[8];
        bist_ie <= write_data[9];
      end
    end
  end

  // --------------------------------------------------------------------------
  // BIST results
  // --------------------------------------------------------------------------

  logic        bist_ack_seen;
  logic        bist_ended;
  logic        bist_completed;
  logic        bist_passed;
  logic        bist_failed;
  logic        bist_was_refused;
  logic [19:0] bist_fail_map;

  always_comb begin
    bist_ended     = bist_ack && !bist_ack_seen;
    bist_completed = !bist_refused && !bist_aborted;
  end

  // A refused or aborted BIST leaves PASS, FAIL and the map at 0.
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      bist_ack_seen    <= 1'b0;
      bist_passed      <= 1'b0;
      bist_failed      <= 1'b0;
      bist_was_refused <= 1'b0;
      bist_fail_map    <= '0;
    end else begin
      bist_ack_seen <= bist_ack;
      if (bist_ended) begin
        bist_passed      <= bist_completed && bist_pass;
        bist_failed      <= bist_completed && (bist_map != '0);
        bist_was_refused <= bist_refused;
        bist_fail_map    <= bist_completed ? bist_map : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile count handshake
  // --------------------------------------------------------------------------

  logic [31:0] tile_count;
  logic        tile_counted;

  assign tile_counted = tile_pending && !tile_ack;

  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      tile_ack   <= 1'b0;
      tile_count <= '0;
    end else begin
      if (tile_counted) begin
        tile_ack   <= 1'b1;
        tile_count <= tile_count + 32'd1;
      end else if (!tile_pending) begin
        tile_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  logic tile_irq;
  logic bist_irq;
  logic irq_q;

  // A set in the same cycle as a write-one-to-clear wins.
  always_ff @(posedge clk_ctl) begin
    if (!rst_n) begin
      tile_irq <= 1'b0;
      bist_irq <= 1'b0;
      irq_q    <= 1'b0;
    end else begin
      tile_irq <= tile_counted || (tile_irq && !(status_write && ones_written[8]));
      bist_irq <= bist_ended || (bist_irq && !(status_write && ones_written[9]));
      irq_q    <= (tile_irq && tile_ie) || (bist_irq && bist_ie);
    end
  end

  // Gated like the handshake outputs, so that irq drops at the edge at which
  // the control reset takes effect, one edge before irq_q clears
  assign irq = irq_q & rst_n;

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  logic [31:0] ctrl_value;
  logic [31:0] status_value;

  always_comb begin
    ctrl_value = '0;
    ctrl_value[0] = arm;
    ctrl_value[1] = bist_req;
    ctrl_value[8] = tile_ie;
    ctrl_value[9] = bist_ie;

    status_value = '0;
    status_value[0]  = arm;
    status_value[1]  = set_held;
    status_value[2]  = busy;
    status_value[3]  = bist_run;
    status_value[4]  = bist_passed;
    status_value[5]  = bist_failed;
    status_value[6]  = bist_was_refused;
    status_value[8]  = tile_irq;
    status_value[9]  = bist_irq;
    status_value[16] = !core_in_reset;
  end

  always_comb begin
    case (read_word)
      ADDR_CTRL:          read_data = ctrl_value;
      ADDR_STATUS:        read_data = status_value;
      ADDR_TILE_COUNT:    read_data = tile_count;
      ADDR_BIST_MAP:      read_data = {12'd0, bist_fail_map};
      ADDR_R00:           read_data = {16'd0, r00};
      ADDR_R01:           read_data = {16'd0, r01};
      ADDR_R02:           read_data = {16'd0, r02};
      ADDR_R10:           read_data = {16'd0, r10};
      ADDR_R11:           read_data = {16'd0, r11};
      ADDR_R12:           read_data = {16'd0, r12};
      ADDR_R20:           read_data = {16'd0, r20};
      ADDR_R21:           read_data = {16'd0, r21};
      ADDR_R22:           read_data = {16'd0, r22};
      ADDR_TX:            read_data = {16'd0, tx};
      ADDR_TY:            read_data = {16'd0, ty};
      ADDR_TZ:            read_data = {16'd0, tz};
      ADDR_FOCAL:         read_data = {16'd0, focal};
      ADDR_FOCAL_INV:     read_data = {16'd0, focal_inv};
      ADDR_CX:            read_data = {20'd0, cx};
      ADDR_CY:            read_data = {20'd0, cy};
      ADDR_ORIGIN_X:      read_data = {20'd0, origin_x};
      ADDR_ORIGIN_Y:      read_data = {20'd0, origin_y};
      ADDR_CONSIST:       read_data = {16'd0, consist};
      ADDR_MIN_NEIGHBORS: read_data = {28'd0, min_neighbors};
      default:            read_data = '0;
    endcase
  end

endmodule
