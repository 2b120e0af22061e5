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
  output logic [31:0]                fused
);

  // Reciprocal table, floor(2^20 / m) for m = 64 to 127
  function automatic logic [64*15-1:0] reciprocal_table();
    logic [64*15-1:0] table_bits;
    for (int index = 0; index < 64; index++)
      table_bits[15*index +: 15] = 15'((1 << 20) / (64 + index));
    return table_bits;
  endfunction

  localparam logic [64*15-1:0] RECIPROCAL = reciprocal_table();

  // ==========================================================================
  // First cycle: old pixel, summed variance, reciprocal and split gain product
  // ==========================================================================

  logic [13:0] var_new;

  assign var_new = update[15:2];

  // The variance sum is formed for every candidate ahead of the one-hot
  // select, so that the select fan-out overlaps the adders.
  logic [31:0] old_pixel;
  logic [14:0] var_sum;

  always_comb begin
    old_pixel = '0;
    var_sum   = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      old_pixel = old_pixel | ({32{candidate_select[index]}} & candidates[32*index +: 32]);
      var_sum   = var_sum | ({15{candidate_select[index]}} & ({1'b0, candidates[32*index+2 +: 14]} + {1'b0, var_new}));
    end
  end

  logic [15:0]        rho_old;
  logic [13:0]        var_old;
  logic signed [16:0] difference;

  assign rho_old    = old_pixel[31:16];
  assign var_old    = old_pixel[15:2];
  assign difference = $signed({1'b0, update[31:16]}) - $signed({1'b0, rho_old});

  // Leading one of the sum, e = 1 to 14 for legal variances
  logic [14:0] leading;

  always_comb begin
    leading = '0;
    for (int bit_index = 1; bit_index <= 14; bit_index++)
      leading[bit_index] = var_sum[bit_index] && ((var_sum >> (bit_index + 1)) == '0);
  end

  // One table per leading-one position, indexed straight from the sum, so
  // that no normalizing shifter sits ahead of the lookup. The old variance
  // is shifted left by 14 - e, which moves the right shift by e - 1 of the
  // gain ahead of the multiply and leaves a fixed shift by 13 after it.
  logic [14:0] reciprocal;
  logic [14:0] var_normalized;

  always_comb begin
    logic [5:0] index;
    reciprocal     = '0;
    var_normalized = '0;
    for (int position = 1; position <= 14; position++) begin
      index          = 6'(({6'b0, var_sum} << 6) >> position);
      reciprocal     = reciprocal | ({15{leading[position]}} & RECIPROCAL[15*index +: 15]);
      var_normalized = var_normalized | ({15{leading[position]}} & 15'({1'b0, var_old} << (14 - position)));
    end
  end

  // Gain product in two parts, kept apart until the second cycle
  logic [21:0] product_low;
  logic [22:0] product_high;

  assign product_low  = var_normalized * reciprocal[6:0];
  assign product_high = var_normalized * reciprocal[14:7];

  // Stage register
  logic [21:0]        product_low_q;
  logic [22:0]        product_high_q;
  logic [14:0]        var_sum_q;
  logic signed [16:0] difference_q;
  logic [31:0]        old_pixel_q;
  logic [31:0]        update_q;

  always_ff @(posedge clk) begin
    product_low_q  <= product_low;
    product_high_q <= product_high;
    var_sum_q      <= var_sum;
    difference_q   <= difference;
    old_pixel_q    <= old_pixel;
    update_q       <= update;
  end

  // ==========================================================================
  // Second cycle: gain, weighted depth, variance and selection
  // ==========================================================================

  // The gain k = floor(P / 2^13) of P = low + high * 2^7 is used as the sum
  // of its two parts and the carry out of their low 13 bits, which saves a
  // carry-propagate adder ahead of the multiplies.
  logic [8:0]  gain_low;
  logic [16:0] gain_high;
  logic [13:0] low_bits;
  logic        gain_carry;
  logic [17:0] gain_total;
  logic        gain_saturated;

  assign gain_low       = product_low_q[21:13];
  assign gain_high      = product_high_q[22:6];
  assign low_bits       = {1'b0, product_low_q[12:0]} + {1'b0, product_high_q[5:0], 7'b0};
  assign gain_carry     = low_bits[13];
  assign gain_total     = {9'b0, gain_low} + {1'b0, gain_high} + {17'b0, gain_carry};
  assign gain_saturated = gain_total >= 18'd32768;

  // rho_old + ((k * d) >>> 15), with the add folded into the product sum
  logic signed [34:0] depth_sum;
  logic [15:0]        rho_fused;

  assign depth_sum = $signed({4'b0, old_pixel_q[31:16], 15'b0})
                   + $signed({1'b0, gain_low}) * difference_q
                   + $signed({1'b0, gain_high}) * difference_q
                   + (gain_carry ? 35'(difference_q) : 35'sd0);
  assign rho_fused = depth_sum[30:15];

  logic [31:0] var_product;
  logic [13:0] var_fused;

  assign var_product = gain_low * update_q[15:2] + gain_high * update_q[15:2] + (gain_carry ? {18'b0, update_q[15:2]} : 32'd0);
  assign var_fused   = (var_product[28:15] == '0) ? 14'd1 : var_product[28:15];

  // Counts
  logic [2:0] count_sum;
  logic [1:0] count_fused;

  assign count_sum   = {1'b0, old_pixel_q[1:0]} + {1'b0, update_q[1:0]};
  assign count_fused = (count_sum > 3'd3) ? 2'd3 : count_sum[1:0];

  // Two-sigma test. A difference of 4096 or more fails it for any legal
  // variance sum, so only the low 13 bits are squared.
  logic        near;
  logic [25:0] difference_square;
  logic        agree;
  logic        nearer;

  assign near              = (difference_q[16:12] == 5'b00000) || (difference_q[16:12] == 5'b11111);
  assign difference_square = 26'($signed(difference_q[12:0]) * $signed(difference_q[12:0]));
  assign agree             = near && (difference_square <= {3'b0, var_sum_q, 8'b0});
  assign nearer            = !difference_q[16] && (difference_q != '0);

  // Select. A saturated gain of 32768 reproduces the update's depth and
  // variance.
  always_comb begin
    if (old_pixel_q[1:0] == 2'd0)
      fused = update_q;
    else if (agree && gain_saturated)
      fused = {update_q[31:2], count_fused};
    else if (agree)
      fused = {rho_fused, var_fused, count_fused};
    else if (nearer)
      fused = update_q;
    else
      fused = old_pixel_q;
  end

endmodule
