// ============================================================================
// dpr_warp_multiplier.sv : radix-4 Booth sum of products
// ============================================================================

module dpr_warp_multiplier #(
  parameter int A_W      = 16,
  parameter int B_W      = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int TERMS    = 1,
  parameter int P_W      = A_W + B_W
) (
  input  logic [TERMS-1:0][A_W-1:0] a,
  input  logic [TERMS-1:0][B_W-1:0] b,
  input  logic [P_W-1:0]            addend,
  output logic [P_W-1:0]            result
);

  // Operands as signed values, b padded to an even width for recoding.
  // Every product and the addend share one adder tree and one carry chain.
  localparam int M    = A_SIGNED ? A_W : A_W + 1;
  localparam int N0   = B_SIGNED ? B_W : B_W + 1;
  localparam int N    = N0 + (N0 % 2);
  localparam int ROWS = N / 2;
  localparam int W    = P_W > M + N ? P_W : M + N;

  // Each row is d * a with d in -2..2, kept as M + 1 bits with the sign bit
  // inverted, so the constant below stands for every sign extension.
  logic [W-1:0] rows [0:TERMS-1][0:ROWS-1];
  logic [W-1:0] negates [0:TERMS-1];

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [M-1:0]    multiplicand;
    logic [N:0]      multiplier;
    logic [ROWS-1:0] negate_bits;

    assign multiplicand = A_SIGNED ? M'($signed(a[t])) : M'(a[t]);
    assign multiplier   = {(B_SIGNED ? N'($signed(b[t])) : N'(b[t])), 1'b0};

    for (genvar i = 0; i < ROWS; i++) begin : g_row
      logic [2:0] digit;
      logic       single;
      logic       double;
      logic       negate;
      logic [M:0] selected;
      logic [M:0] row_bits;

      assign digit    = multiplier[2*i+2:2*i];
      assign single   = digit[1] ^ digit[0];
      assign double   = digit == 3'b100 || digit == 3'b011;
      assign negate   = digit[2] && (single || double);
      assign selected = ({(M+1){single}} & {multiplicand[M-1], multiplicand}) |
                        ({(M+1){double}} & {multiplicand, 1'b0});
      assign row_bits = selected ^ {(M+1){negate}};

      assign rows[t][i]     = W'({~row_bits[M], row_bits[M-1:0]}) << (2 * i);
      assign negate_bits[i] = negate;
    end

    always_comb begin
      negates[t] = '0;
      for (int i = 0; i < ROWS; i++)
        negates[t][2*i] = negate_bits[i];
    end
  end

  function automatic logic [W-1:0] sign_constant();
    logic [W-1:0] total;
    total = '0;
    for (int i = 0; i < TERMS * ROWS; i++)
      total = total - (W'(1) << (M + 2 * (i % ROWS)));
    return total;
  endfunction

  localparam logic [W-1:0] SIGN_CONSTANT = sign_constant();

  // Row sum
  logic [W-1:0] sum;

  always_comb begin
    sum = SIGN_CONSTANT + W'(addend);
    for (int t = 0; t < TERMS; t++) begin
      sum = sum + negates[t];
      for (int i = 0; i < ROWS; i++)
        sum = sum + rows[t][i];
    end
  end

  assign result = P_W'(sum);

endmodule
