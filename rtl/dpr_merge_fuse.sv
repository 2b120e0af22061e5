// ============================================================================
// dpr_merge_fuse.sv : two-cycle fuse of an update into a pixel
// ============================================================================

module dpr_merge_fuse #(
  parameter int CANDIDATES = 4
) (
  input  logic                       clk,
  input  logic [CANDIDATES-1:0]      candidate_select,
  input  logic [32*CANDIDATES-1:0]   candidates,
  input  logic [31:0]                update,
  input  logic [6:0]                 update_log,
  output logic [31:0]                fused
);

  // Log2 code in eighths of an octave, {msb, three bits below it}
  function automatic logic [6:0] log_code(logic [13:0] value);
    logic [16:0] padded;
    padded   = {value, 3'b0};
    log_code = '0;
    for (int position = 0; position < 14; position++)
      if (value[position])
        log_code = {4'(position), padded[position +: 3]};
  endfunction

  // ==========================================================================
  // First cycle: old pixel, difference and gain lookup
  // ==========================================================================

  // The log2 code of every candidate is formed ahead of the select, so that
  // the select fan-out overlaps the priority encoders.
  logic [31:0] old_pixel;
  logic [6:0]  old_log;

  always_comb begin
    old_pixel = '0;
    old_log   = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      old_pixel = old_pixel | ({32{candidate_select[index]}} & candidates[32*index +: 32]);
      old_log   = old_log | ({7{candidate_select[index]}} & log_code(candidates[32*index+2 +: 14]));
    end
  end

  // A difference of 4096 or more fails the agreement test for any legal
  // variance sum. The square of the low 13 bits is split at bit 6 into
  // three small products here and summed in the second cycle.
  logic signed [16:0] difference;
  logic               near;
  logic               nearer;
  logic signed [6:0]  difference_high;
  logic [5:0]         difference_low;
  logic [12:0]        square_high;
  logic signed [12:0] square_cross;
  logic [11:0]        square_low;

  assign difference      = $signed({1'b0, update[31:16]}) - $signed({1'b0, old_pixel[31:16]});
  assign near            = (difference[16:12] == 5'b00000) || (difference[16:12] == 5'b11111);
  assign nearer          = update[31:16] > old_pixel[31:16];
  assign difference_high = difference[12:6];
  assign difference_low  = difference[5:0];
  assign square_high     = 13'(difference_high * difference_high);
  assign square_cross    = difference_high * $signed({1'b0, difference_low});
  assign square_low      = difference_low * difference_low;

  // Gain index: log difference clamped to [-64, 63], offset by 64
  logic signed [7:0] log_difference;
  logic [6:0]        gain_index;
  logic [9:0]        gain;

  assign log_difference = $signed({1'b0, old_log}) - $signed({1'b0, update_log});

  always_comb begin
    if (!log_difference[7] && log_difference[6])
      gain_index = 7'd127;
    else if (log_difference[7] && !log_difference[6])
      gain_index = 7'd0;
    else
      gain_index = {!log_difference[6], log_difference[5:0]};
  end

  dpr_gain_table u_gain_table (
    .index (gain_index),
    .gain  (gain)
  );

  // Stage register
  logic [9:0]         gain_q;
  logic signed [12:0] difference_q;
  logic               near_q;
  logic               nearer_q;
  logic [12:0]        square_high_q;
  logic signed [12:0] square_cross_q;
  logic [11:0]        square_low_q;
  logic [31:0]        old_pixel_q;
  logic [31:0]        update_q;

  always_ff @(posedge clk) begin
    gain_q         <= gain;
    difference_q   <= difference[12:0];
    near_q         <= near;
    nearer_q       <= nearer;
    square_high_q  <= square_high;
    square_cross_q <= square_cross;
    square_low_q   <= square_low;
    old_pixel_q    <= old_pixel;
    update_q       <= update;
  end

  // ==========================================================================
  // Second cycle: agreement, weighted depth, variance and selection
  // ==========================================================================

  // Two-sigma test, d * d <= S << 8 as the sign of one sum
  logic signed [25:0] margin;
  logic               agree;

  assign margin = $signed({3'b0, old_pixel_q[15:2], 8'b0}) + $signed({3'b0, update_q[15:2], 8'b0})
                - $signed({1'b0, square_high_q, 12'b0}) - $signed({{6{square_cross_q[12]}}, square_cross_q, 7'b0}) - $signed({14'b0, square_low_q});
  assign agree  = near_q && !margin[25];

  // rho_old + ((k * d) >>> 10), with the add folded into the product sum
  logic signed [27:0] depth_sum;
  logic [15:0]        rho_fused;

  assign depth_sum = $signed({2'b0, old_pixel_q[31:16], 10'b0}) + $signed({1'b0, gain_q}) * difference_q;
  assign rho_fused = depth_sum[25:10];

  logic [23:0] var_product;
  logic [13:0] var_fused;

  assign var_product = gain_q * update_q[15:2];
  assign var_fused   = (var_product[23:10] == '0) ? 14'd1 : var_product[23:10];

  logic [2:0] count_sum;
  logic [1:0] count_fused;

  assign count_sum   = {1'b0, old_pixel_q[1:0]} + {1'b0, update_q[1:0]};
  assign count_fused = (count_sum > 3'd3) ? 2'd3 : count_sum[1:0];

  // Select. Agreement arrives last, so it drives the final mux.
  logic [31:0] unfused;

  assign unfused = (old_pixel_q[1:0] == 2'd0 || nearer_q) ? update_q : old_pixel_q;
  assign fused   = (agree && old_pixel_q[1:0] != 2'd0) ? {rho_fused, var_fused, count_fused} : unfused;

endmodule
