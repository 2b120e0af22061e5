// ============================================================================
// dpr_warp_lane.sv : record reprojection and variance scaling pipeline
// ============================================================================

module dpr_warp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] r00,
  input  logic [15:0] r01,
  input  logic [15:0] r02,
  input  logic [15:0] r10,
  input  logic [15:0] r11,
  input  logic [15:0] r12,
  input  logic [15:0] r20,
  input  logic [15:0] r21,
  input  logic [15:0] r22,
  input  logic [15:0] tx,
  input  logic [15:0] ty,
  input  logic [15:0] tz,
  input  logic [15:0] focal,
  input  logic [15:0] focal_inv,
  input  logic [11:0] cx,
  input  logic [11:0] cy,
  input  logic [11:0] origin_x,
  input  logic [11:0] origin_y,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_record,
  output logic        out_valid,
  output logic        out_last,
  output logic [44:0] out_update,
  output logic        active
);

  // The reciprocal runs on the shared divider, two quotient bits a stage.
  // Stage n below is the register written n cycles after the record enters.
  localparam int DIVIDER_BITS   = 2;
  localparam int DIVIDER_STAGES = (21 + DIVIDER_BITS - 1) / DIVIDER_BITS;
  localparam int DIVIDER_IN     = 4;
  localparam int DIVIDER_OUT    = DIVIDER_IN + DIVIDER_STAGES;
  localparam int LATENCY        = DIVIDER_OUT + 6;
  localparam int TAG_W          = 25 + 25 + 16 + 14 + 2;

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  // keep: the record may still produce an update; last: it carries the
  // tile's end marker. Only these bits are reset.
  logic [LATENCY:1] keep;
  logic [LATENCY:1] last;
  logic             z_in_front;
  logic             rho2_in_range;
  logic             target_in_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= '0;
      last <= '0;
    end else begin
      keep[1] <= in_valid && in_record[63:62] != 2'd0;
      last[1] <= in_valid && in_last;
      for (int stage = 2; stage <= LATENCY; stage++) begin
        keep[stage] <= keep[stage-1];
        last[stage] <= last[stage-1];
      end

      // drop points
      keep[DIVIDER_IN+1]  <= keep[DIVIDER_IN] && z_in_front;
      keep[DIVIDER_OUT+2] <= keep[DIVIDER_OUT+1] && rho2_in_range;
      keep[LATENCY-1]     <= keep[LATENCY-2] && target_in_tile;
    end
  end

  assign out_valid = keep[LATENCY];
  assign out_last  = last[LATENCY];
  assign active    = |{keep, last};

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic signed [15:0] rotation [0:2][0:2];
  logic signed [15:0] translation [0:2];

  assign rotation[0][0] = r00;
  assign rotation[0][1] = r01;
  assign rotation[0][2] = r02;
  assign rotation[1][0] = r10;
  assign rotation[1][1] = r11;
  assign rotation[1][2] = r12;
  assign rotation[2][0] = r20;
  assign rotation[2][1] = r21;
  assign rotation[2][2] = r22;
  assign translation[0] = tx;
  assign translation[1] = ty;
  assign translation[2] = tz;

  // Principal point less tile origin. Registered a cycle after the
  // configuration changes, which is harmless because it is first used
  // near the end of the pipeline.
  logic signed [12:0] column_offset;
  logic signed [12:0] row_offset;

  always_ff @(posedge clk) begin
    column_offset <= $signed({1'b0, cx}) - $signed({1'b0, origin_x});
    row_offset    <= $signed({1'b0, cy}) - $signed({1'b0, origin_y});
  end

  // ==========================================================================
  // Stage 1: centred pixel, translation by depth
  // ==========================================================================

  logic [11:0] record_u;
  logic [11:0] record_v;
  logic [15:0] record_rho;
  logic [13:0] record_var;
  logic [1:0]  record_state;

  assign record_u     = in_record[11:0];
  assign record_v     = in_record[27:16];
  assign record_rho   = in_record[47:32];
  assign record_var   = in_record[61:48];
  assign record_state = in_record[63:62];

  logic [31:0] depth_product [0:2];

  for (genvar i = 0; i < 3; i++) begin : g_depth
    dpr_warp_multiplier #(
      .A_W      (16),
      .B_W      (16),
      .A_SIGNED (1'b0),
      .P_W      (32)
    ) u_multiplier (
      .a      (record_rho),
      .b      (translation[i]),
      .addend (32'd0),
      .result (depth_product[i])
    );
  end

  logic signed [12:0] du_s1;
  logic signed [12:0] dv_s1;
  logic signed [23:0] depth_shift_s1 [0:2];
  logic        [15:0] rho_s1;
  logic        [13:0] var_s1;
  logic        [1:0]  state_s1;

  always_ff @(posedge clk) begin
    du_s1 <= $signed({1'b0, record_u}) - $signed({1'b0, cx});
    dv_s1 <= $signed({1'b0, record_v}) - $signed({1'b0, cy});
    for (int i = 0; i < 3; i++)
      depth_shift_s1[i] <= depth_product[i][31:8];
    rho_s1   <= record_rho;
    var_s1   <= record_var;
    state_s1 <= record_state;
  end

  // ==========================================================================
  // Stage 2: normalized coordinates, per-row offset
  // ==========================================================================

  logic [28:0] xn_product;
  logic [28:0] yn_product;

  dpr_warp_multiplier #(
    .A_W      (16),
    .B_W      (13),
    .A_SIGNED (1'b0),
    .P_W      (29)
  ) u_xn_multiplier (
    .a      (focal_inv),
    .b      (du_s1),
    .addend (29'd0),
    .result (xn_product)
  );

  dpr_warp_multiplier #(
    .A_W      (16),
    .B_W      (13),
    .A_SIGNED (1'b0),
    .P_W      (29)
  ) u_yn_multiplier (
    .a      (focal_inv),
    .b      (dv_s1),
    .addend (29'd0),
    .result (yn_product)
  );

  logic signed [20:0] xn_s2;
  logic signed [20:0] yn_s2;
  logic signed [24:0] row_offset_s2 [0:2];
  logic        [15:0] rho_s2;
  logic        [13:0] var_s2;
  logic        [1:0]  state_s2;

  always_ff @(posedge clk) begin
    xn_s2 <= xn_product[28:8];
    yn_s2 <= yn_product[28:8];
    for (int i = 0; i < 3; i++)
      row_offset_s2[i] <= 25'(rotation[i][2] * 4) + 25'(depth_shift_s1[i]);
    rho_s2   <= rho_s1;
    var_s2   <= var_s1;
    state_s2 <= state_s1;
  end

  // ==========================================================================
  // Stage 3: rotation products
  // ==========================================================================

  // The offset joins the first product above bit 14, so the sum in the next
  // stage gives the floored rotation plus offset.
  logic [38:0] rotated_x_product [0:2];
  logic [36:0] rotated_y_product [0:2];

  for (genvar i = 0; i < 3; i++) begin : g_rotation
    dpr_warp_multiplier #(
      .A_W (21),
      .B_W (16),
      .P_W (39)
    ) u_x_multiplier (
      .a      (xn_s2),
      .b      (rotation[i][0]),
      .addend (39'(row_offset_s2[i]) << 14),
      .result (rotated_x_product[i])
    );

    dpr_warp_multiplier #(
      .A_W (21),
      .B_W (16),
      .P_W (37)
    ) u_y_multiplier (
      .a      (yn_s2),
      .b      (rotation[i][1]),
      .addend (37'd0),
      .result (rotated_y_product[i])
    );
  end

  logic signed [38:0] rotated_x_s3 [0:2];
  logic signed [36:0] rotated_y_s3 [0:2];
  logic        [15:0] rho_s3;
  logic        [13:0] var_s3;
  logic        [1:0]  state_s3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      rotated_x_s3[i] <= rotated_x_product[i];
      rotated_y_s3[i] <= rotated_y_product[i];
    end
    rho_s3   <= rho_s2;
    var_s3   <= var_s2;
    state_s3 <= state_s2;
  end

  // ==========================================================================
  // Stage 4: camera point
  // ==========================================================================

  logic signed [38:0] point_sum [0:2];

  for (genvar i = 0; i < 3; i++) begin : g_point
    assign point_sum[i] = rotated_x_s3[i] + 39'(rotated_y_s3[i]);
  end

  logic signed [24:0] point_s4 [0:2];
  logic        [15:0] rho_s4;
  logic        [13:0] var_s4;
  logic        [1:0]  state_s4;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++)
      point_s4[i] <= point_sum[i][38:14];
    rho_s4   <= rho_s3;
    var_s4   <= var_s3;
    state_s4 <= state_s3;
  end

  // Depth at least 4096 and positive; such a depth fits 24 bits
  assign z_in_front = !point_s4[2][24] && point_s4[2][23:12] != 12'd0;

  // ==========================================================================
  // Reciprocal of depth
  // ==========================================================================

  logic [TAG_W-1:0] divider_tag_in;
  logic [TAG_W-1:0] divider_tag_out;
  logic [20:0]      q_d;
  logic             divider_valid;

  assign divider_tag_in = {point_s4[0], point_s4[1], rho_s4, var_s4, state_s4};

  dpr_divider #(
    .NUM_W          (33),
    .DEN_W          (24),
    .QUO_W          (21),
    .BITS_PER_STAGE (DIVIDER_BITS),
    .TAG_W          (TAG_W)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (keep[DIVIDER_IN] && z_in_front),
    .numerator   (33'h1_0000_0000),
    .denominator (point_s4[2][23:0]),
    .in_tag      (divider_tag_in),
    .out_valid   (divider_valid),
    .quotient    (q_d),
    .out_tag     (divider_tag_out)
  );

  logic signed [24:0] x_d;
  logic signed [24:0] y_d;
  logic        [15:0] rho_d;
  logic        [13:0] var_d;
  logic        [1:0]  state_d;

  assign {x_d, y_d, rho_d, var_d, state_d} = divider_tag_out;

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (divider_valid == keep[DIVIDER_OUT]);
  end

  // ==========================================================================
  // Stage D+1: projection and square partial products, scaled depth
  // ==========================================================================

  logic [35:0] x_high_product;
  logic [34:0] x_low_product;
  logic [35:0] y_high_product;
  logic [34:0] y_low_product;
  logic [36:0] rho_product;
  logic [19:0] q_high_square;
  logic [19:0] q_cross;
  logic [19:0] q_low_square;

  dpr_warp_multiplier #(
    .A_W      (25),
    .B_W      (11),
    .B_SIGNED (1'b0),
    .P_W      (36)
  ) u_x_high_multiplier (
    .a      (x_d),
    .b      (q_d[20:10]),
    .addend (36'd0),
    .result (x_high_product)
  );

  dpr_warp_multiplier #(
    .A_W      (25),
    .B_W      (10),
    .B_SIGNED (1'b0),
    .P_W      (35)
  ) u_x_low_multiplier (
    .a      (x_d),
    .b      (q_d[9:0]),
    .addend (35'd0),
    .result (x_low_product)
  );

  dpr_warp_multiplier #(
    .A_W      (25),
    .B_W      (11),
    .B_SIGNED (1'b0),
    .P_W      (36)
  ) u_y_high_multiplier (
    .a      (y_d),
    .b      (q_d[20:10]),
    .addend (36'd0),
    .result (y_high_product)
  );

  dpr_warp_multiplier #(
    .A_W      (25),
    .B_W      (10),
    .B_SIGNED (1'b0),
    .P_W      (35)
  ) u_y_low_multiplier (
    .a      (y_d),
    .b      (q_d[9:0]),
    .addend (35'd0),
    .result (y_low_product)
  );

  dpr_warp_multiplier #(
    .A_W      (21),
    .B_W      (16),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (37)
  ) u_rho_multiplier (
    .a      (q_d),
    .b      (rho_d),
    .addend (37'd0),
    .result (rho_product)
  );

  dpr_warp_multiplier #(
    .A_W      (10),
    .B_W      (10),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (20)
  ) u_q_high_square (
    .a      (q_d[19:10]),
    .b      (q_d[19:10]),
    .addend (20'd0),
    .result (q_high_square)
  );

  dpr_warp_multiplier #(
    .A_W      (10),
    .B_W      (10),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (20)
  ) u_q_cross (
    .a      (q_d[19:10]),
    .b      (q_d[9:0]),
    .addend (20'd0),
    .result (q_cross)
  );

  dpr_warp_multiplier #(
    .A_W      (10),
    .B_W      (10),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (20)
  ) u_q_low_square (
    .a      (q_d[9:0]),
    .b      (q_d[9:0]),
    .addend (20'd0),
    .result (q_low_square)
  );

  logic signed [35:0] x_high_d1;
  logic signed [34:0] x_low_d1;
  logic signed [35:0] y_high_d1;
  logic signed [34:0] y_low_d1;
  logic        [20:0] rho_scaled_d1;
  logic        [19:0] q_high_square_d1;
  logic        [19:0] q_cross_d1;
  logic        [19:0] q_low_square_d1;
  logic               q_max_d1;
  logic        [13:0] var_d1;
  logic        [1:0]  state_d1;

  always_ff @(posedge clk) begin
    x_high_d1        <= x_high_product;
    x_low_d1         <= x_low_product;
    y_high_d1        <= y_high_product;
    y_low_d1         <= y_low_product;
    rho_scaled_d1    <= rho_product[36:16];
    q_high_square_d1 <= q_high_square;
    q_cross_d1       <= q_cross;
    q_low_square_d1  <= q_low_square;
    q_max_d1         <= q_d[20];
    var_d1           <= var_d;
    state_d1         <= state_d;
  end

  assign rho2_in_range = rho_scaled_d1[20:16] == 5'd0;

  // ==========================================================================
  // Stage D+2: projected point, depth ratio squared
  // ==========================================================================

  // A depth of exactly 4096 gives q = 2^20, whose square saturates q2
  logic signed [45:0] xp_sum;
  logic signed [45:0] yp_sum;
  logic        [39:0] q_square;

  assign xp_sum   = (46'(x_high_d1) <<< 10) + 46'(x_low_d1);
  assign yp_sum   = (46'(y_high_d1) <<< 10) + 46'(y_low_d1);
  assign q_square = (40'(q_high_square_d1) << 20) + (40'(q_cross_d1) << 11) + 40'(q_low_square_d1);

  logic signed [28:0] xp_d2;
  logic signed [28:0] yp_d2;
  logic        [23:0] q2_d2;
  logic        [15:0] rho2_d2;
  logic        [13:0] var_d2;
  logic        [1:0]  state_d2;

  always_ff @(posedge clk) begin
    xp_d2    <= xp_sum[44:16];
    yp_d2    <= yp_sum[44:16];
    q2_d2    <= q_max_d1 ? 24'hFF_FFFF : q_square[39:16];
    rho2_d2  <= rho_scaled_d1[15:0];
    var_d2   <= var_d1;
    state_d2 <= state_d1;
  end

  // ==========================================================================
  // Stage D+3: focal and fourth power partial products
  // ==========================================================================

  // Rounding constant and principal point less origin join the low focal
  // product above bit 20, so the tile range check reads the sum alone.
  logic [36:0] column_high_product;
  logic [45:0] column_low_product;
  logic [36:0] row_high_product;
  logic [45:0] row_low_product;
  logic [21:0] q2_high_square;
  logic [22:0] q2_cross;
  logic [23:0] q2_low_square;

  dpr_warp_multiplier #(
    .A_W      (29),
    .B_W      (8),
    .B_SIGNED (1'b0),
    .P_W      (37)
  ) u_column_high_multiplier (
    .a      (xp_d2),
    .b      (focal[15:8]),
    .addend (37'd0),
    .result (column_high_product)
  );

  dpr_warp_multiplier #(
    .A_W      (29),
    .B_W      (8),
    .B_SIGNED (1'b0),
    .P_W      (46)
  ) u_column_low_multiplier (
    .a      (xp_d2),
    .b      (focal[7:0]),
    .addend ((46'(column_offset) << 20) | 46'(1 << 19)),
    .result (column_low_product)
  );

  dpr_warp_multiplier #(
    .A_W      (29),
    .B_W      (8),
    .B_SIGNED (1'b0),
    .P_W      (37)
  ) u_row_high_multiplier (
    .a      (yp_d2),
    .b      (focal[15:8]),
    .addend (37'd0),
    .result (row_high_product)
  );

  dpr_warp_multiplier #(
    .A_W      (29),
    .B_W      (8),
    .B_SIGNED (1'b0),
    .P_W      (46)
  ) u_row_low_multiplier (
    .a      (yp_d2),
    .b      (focal[7:0]),
    .addend ((46'(row_offset) << 20) | 46'(1 << 19)),
    .result (row_low_product)
  );

  // q2 at or above 2^23 saturates q4, so only its low 23 bits are squared
  dpr_warp_multiplier #(
    .A_W      (11),
    .B_W      (11),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (22)
  ) u_q2_high_square (
    .a      (q2_d2[22:12]),
    .b      (q2_d2[22:12]),
    .addend (22'd0),
    .result (q2_high_square)
  );

  dpr_warp_multiplier #(
    .A_W      (12),
    .B_W      (11),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (23)
  ) u_q2_cross (
    .a      (q2_d2[11:0]),
    .b      (q2_d2[22:12]),
    .addend (23'd0),
    .result (q2_cross)
  );

  dpr_warp_multiplier #(
    .A_W      (12),
    .B_W      (12),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (24)
  ) u_q2_low_square (
    .a      (q2_d2[11:0]),
    .b      (q2_d2[11:0]),
    .addend (24'd0),
    .result (q2_low_square)
  );

  logic signed [36:0] column_high_d3;
  logic signed [45:0] column_low_d3;
  logic signed [36:0] row_high_d3;
  logic signed [45:0] row_low_d3;
  logic        [21:0] q2_high_square_d3;
  logic        [22:0] q2_cross_d3;
  logic        [23:0] q2_low_square_d3;
  logic               q4_saturated_d3;
  logic        [15:0] rho2_d3;
  logic        [13:0] var_d3;
  logic        [1:0]  state_d3;

  always_ff @(posedge clk) begin
    column_high_d3    <= column_high_product;
    column_low_d3     <= column_low_product;
    row_high_d3       <= row_high_product;
    row_low_d3        <= row_low_product;
    q2_high_square_d3 <= q2_high_square;
    q2_cross_d3       <= q2_cross;
    q2_low_square_d3  <= q2_low_square;
    q4_saturated_d3   <= q2_d2[23];
    rho2_d3           <= rho2_d2;
    var_d3            <= var_d2;
    state_d3          <= state_d2;
  end

  // ==========================================================================
  // Stage D+4: tile target, fourth power of depth ratio
  // ==========================================================================

  logic signed [45:0] column_sum;
  logic signed [45:0] row_sum;
  logic        [45:0] q2_square;

  assign column_sum = (46'(column_high_d3) <<< 8) + column_low_d3;
  assign row_sum    = (46'(row_high_d3) <<< 8) + row_low_d3;
  assign q2_square  = (46'(q2_high_square_d3) << 24) + (46'(q2_cross_d3) << 13) + 46'(q2_low_square_d3);

  logic [6:0]  column_d4;
  logic [5:0]  row_d4;
  logic        in_tile_d4;
  logic [29:0] q4_d4;
  logic [15:0] rho2_d4;
  logic [13:0] var_d4;
  logic [1:0]  state_d4;

  always_ff @(posedge clk) begin
    column_d4  <= column_sum[26:20];
    row_d4     <= row_sum[25:20];
    in_tile_d4 <= column_sum[45:27] == 19'd0 && row_sum[45:26] == 20'd0;
    q4_d4      <= q4_saturated_d3 ? 30'h3FFF_FFFF : q2_square[45:16];
    rho2_d4    <= rho2_d3;
    var_d4     <= var_d3;
    state_d4   <= state_d3;
  end

  assign target_in_tile = in_tile_d4;

  // ==========================================================================
  // Stage D+5: variance partial products
  // ==========================================================================

  logic [36:0] var_high_product;
  logic [36:0] var_low_product;

  dpr_warp_multiplier #(
    .A_W      (30),
    .B_W      (7),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (37)
  ) u_var_high_multiplier (
    .a      (q4_d4),
    .b      (var_d4[13:7]),
    .addend (37'd0),
    .result (var_high_product)
  );

  dpr_warp_multiplier #(
    .A_W      (30),
    .B_W      (7),
    .A_SIGNED (1'b0),
    .B_SIGNED (1'b0),
    .P_W      (37)
  ) u_var_low_multiplier (
    .a      (q4_d4),
    .b      (var_d4[6:0]),
    .addend (37'd0),
    .result (var_low_product)
  );

  logic [36:0] var_high_d5;
  logic [36:0] var_low_d5;
  logic [6:0]  column_d5;
  logic [5:0]  row_d5;
  logic [15:0] rho2_d5;
  logic [1:0]  state_d5;

  always_ff @(posedge clk) begin
    var_high_d5 <= var_high_product;
    var_low_d5  <= var_low_product;
    column_d5   <= column_d4;
    row_d5      <= row_d4;
    rho2_d5     <= rho2_d4;
    state_d5    <= state_d4;
  end

  // ==========================================================================
  // Output stage: scaled variance with saturation and floor
  // ==========================================================================

  logic [43:0] var_product;
  logic [13:0] var2;

  assign var_product = (44'(var_high_d5) << 7) + 44'(var_low_d5);

  always_comb begin
    if (var_product[43:30] != 14'd0)
      var2 = 14'h3FFF;
    else if (var_product[29:16] == 14'd0)
      var2 = 14'd1;
    else
      var2 = var_product[29:16];
  end

  always_ff @(posedge clk) begin
    out_update <= {column_d5, row_d5, rho2_d5, var2, state_d5};
  end

endmodule
