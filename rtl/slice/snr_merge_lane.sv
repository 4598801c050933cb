// One merge lane, adding a BF16 addend to an FP32 partial in four register
// stages. The first unpacks both operands, flushes subnormals, puts the larger
// magnitude first and flags NaN, infinity and two zeros. The second aligns the
// smaller mantissa with guard, round and sticky bits, the third adds or
// subtracts, and the fourth normalizes, rounds to nearest even and packs.
// With the larger magnitude first the difference is never negative, and the
// result takes the sign of the larger operand.

module snr_merge_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] partial,
  input  logic [15:0] addend,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // operand fields
  logic        p_sign;
  logic [7:0]  p_exp;
  logic [22:0] p_frac;
  logic        a_sign;
  logic [7:0]  a_exp;
  logic [22:0] a_frac;

  assign p_sign = partial[31];
  assign p_exp = partial[30:23];
  assign p_frac = partial[22:0];
  assign a_sign = addend[15];
  assign a_exp = addend[14:7];
  assign a_frac = {addend[6:0], 16'h0000};

  // classification, subnormals count as zero
  logic p_zero;
  logic p_max;
  logic p_nan;
  logic p_inf;
  logic a_zero;
  logic a_max;
  logic a_nan;
  logic a_inf;

  assign p_zero = (p_exp == 8'd0);
  assign p_max = (p_exp == 8'hFF);
  assign p_nan = p_max & (|p_frac);
  assign p_inf = p_max & ~(|p_frac);
  assign a_zero = (a_exp == 8'd0);
  assign a_max = (a_exp == 8'hFF);
  assign a_nan = a_max & (|addend[6:0]);
  assign a_inf = a_max & ~(|addend[6:0]);

  // Special results travel as a short code: a NaN, an infinity, or the sum of
  // two zeros. A single zero operand takes the normal path as a zero mantissa.
  logic       special;
  logic [1:0] special_kind;
  logic       special_sign;

  localparam logic [1:0] SPECIAL_ZERO = 2'd0;
  localparam logic [1:0] SPECIAL_INFINITY = 2'd1;
  localparam logic [1:0] SPECIAL_NAN = 2'd2;

  assign special = (p_zero & a_zero) | p_max | a_max;

  always_comb begin
    if (p_nan | a_nan | (p_inf & a_inf & (p_sign ^ a_sign))) begin
      special_kind = SPECIAL_NAN;
      special_sign = 1'b0;
    end else if (p_inf | a_inf) begin
      special_kind = SPECIAL_INFINITY;
      special_sign = p_inf ? p_sign : a_sign;
    end else begin
      special_kind = SPECIAL_ZERO;
      special_sign = p_sign & a_sign;
    end
  end

  // order by magnitude; a zero or subnormal operand never comes first here
  logic       p_larger;
  logic [7:0] p_minus_a;
  logic [7:0] a_minus_p;
  logic [7:0] exp_difference;
  logic [4:0] shift;

  assign p_larger = ({p_exp, p_frac} >= {a_exp, a_frac});
  assign p_minus_a = p_exp - a_exp;
  assign a_minus_p = a_exp - p_exp;
  assign exp_difference = p_larger ? p_minus_a : a_minus_p;
  assign shift = (exp_difference > 8'd31) ? 5'd31 : exp_difference[4:0];

  // stage 1
  logic        s1_valid;
  logic        s1_special;
  logic [1:0]  s1_special_kind;
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [23:0] s1_small;
  logic [4:0]  s1_shift;
  logic        s1_subtract;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_special <= special;
      s1_special_kind <= special_kind;
      s1_sign <= special ? special_sign : (p_larger ? p_sign : a_sign);
      s1_exp <= p_larger ? p_exp : a_exp;
      s1_big <= {1'b1, p_larger ? p_frac : a_frac};
      s1_small <= p_larger ? (a_zero ? 24'd0 : {1'b1, a_frac}) : (p_zero ? 24'd0 : {1'b1, p_frac});
      s1_shift <= shift;
      s1_subtract <= p_sign ^ a_sign;
    end
  end

  // align with guard, round and sticky
  logic [58:0] small_shifted;
  logic [26:0] small_aligned;

  assign small_shifted = {s1_small, 35'd0} >> s1_shift;
  assign small_aligned = {small_shifted[58:33], small_shifted[32] | (|small_shifted[31:0])};

  // stage 2
  logic        s2_valid;
  logic        s2_special;
  logic [1:0]  s2_special_kind;
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic [23:0] s2_big;
  logic [26:0] s2_small;
  logic        s2_subtract;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_special <= s1_special;
      s2_special_kind <= s1_special_kind;
      s2_sign <= s1_sign;
      s2_exp <= s1_exp;
      s2_big <= s1_big;
      s2_small <= small_aligned;
      s2_subtract <= s1_subtract;
    end
  end

  // add or subtract
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] raw_sum;

  assign big_extended = {1'b0, s2_big, 3'b000};
  assign small_extended = {1'b0, s2_small};
  assign raw_sum = s2_subtract ? (big_extended - small_extended) : (big_extended + small_extended);

  // stage 3
  logic        s3_special;
  logic [1:0]  s3_special_kind;
  logic        s3_sign;
  logic [7:0]  s3_exp;
  logic [27:0] s3_sum;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_special <= s2_special;
      s3_special_kind <= s2_special_kind;
      s3_sign <= s2_sign;
      s3_exp <= s2_exp;
      s3_sum <= raw_sum;
    end
  end

  // normalize by halving steps
  logic [26:0] shift_16;
  logic [26:0] shift_8;
  logic [26:0] shift_4;
  logic [26:0] shift_2;
  logic [26:0] normalized;
  logic [4:0]  leading_zeros;

  assign leading_zeros[4] = ~(|s3_sum[26:11]);
  assign shift_16 = leading_zeros[4] ? {s3_sum[10:0], 16'd0} : s3_sum[26:0];
  assign leading_zeros[3] = ~(|shift_16[26:19]);
  assign shift_8 = leading_zeros[3] ? {shift_16[18:0], 8'd0} : shift_16;
  assign leading_zeros[2] = ~(|shift_8[26:23]);
  assign shift_4 = leading_zeros[2] ? {shift_8[22:0], 4'd0} : shift_8;
  assign leading_zeros[1] = ~(|shift_4[26:25]);
  assign shift_2 = leading_zeros[1] ? {shift_4[24:0], 2'd0} : shift_4;
  assign leading_zeros[0] = ~shift_2[26];
  assign normalized = leading_zeros[0] ? {shift_2[25:0], 1'b0} : shift_2;

  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;

  always_comb begin
    if (s3_sum[27]) begin
      mantissa = s3_sum[27:4];
      guard = s3_sum[3];
      sticky = |s3_sum[2:0];
      exponent = {2'b00, s3_exp} + 10'd1;
    end else begin
      mantissa = normalized[26:3];
      guard = normalized[2];
      sticky = |normalized[1:0];
      exponent = {2'b00, s3_exp} - {5'd0, leading_zeros};
    end
  end

  // round to nearest, ties to even
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_rounded;
  logic        sum_zero;
  logic [31:0] result;

  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent_rounded = exponent + {9'd0, rounded[24]};
  assign sum_zero = ~(|s3_sum);

  // exponent is a 10-bit two's complement value here
  always_comb begin
    if (s3_special & (s3_special_kind == SPECIAL_NAN)) begin
      result = CANONICAL_NAN;
    end else if (s3_special & (s3_special_kind == SPECIAL_INFINITY)) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_special) begin
      result = {s3_sign, 31'd0};
    end else if (sum_zero) begin
      result = 32'd0;
    end else if (exponent_rounded[9] | (exponent_rounded == 10'd0)) begin
      result = {s3_sign, 31'd0};
    end else if (exponent_rounded >= 10'd255) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else begin
      result = {s3_sign, exponent_rounded[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
    end
  end

  // stage 4
  logic s3_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      sum <= result;
    end
  end

endmodule
