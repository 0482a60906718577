// ============================================================================
// fp32_add.sv : four-stage FP32 adder, round to nearest even
// ============================================================================
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ==========================================================================
  // Stage 1: classify, order by magnitude, exponent difference
  // ==========================================================================
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] man_a;
  logic [23:0] man_b;
  logic        a_larger;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  diff;
  logic [4:0]  shift;

  always_comb begin
    sign_a = a[31];
    sign_b = b[31];
    exp_a  = a[30:23];
    exp_b  = b[30:23];

    zero_a = (exp_a == 8'h00);
    zero_b = (exp_b == 8'h00);
    inf_a  = (exp_a == 8'hFF) && (a[22:0] == 23'd0);
    inf_b  = (exp_b == 8'hFF) && (b[22:0] == 23'd0);
    nan_a  = (exp_a == 8'hFF) && (a[22:0] != 23'd0);
    nan_b  = (exp_b == 8'hFF) && (b[22:0] != 23'd0);

    // subnormal inputs read as zero
    man_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
    man_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

    a_larger = (a[30:0] >= b[30:0]);
    diff_ab  = exp_a - exp_b;
    diff_ba  = exp_b - exp_a;
    diff     = a_larger ? diff_ab : diff_ba;

    // A difference above 31 shifts as 31, which already leaves only the sticky bit.
    shift = (diff[7:5] != 3'd0) ? 5'd31 : diff[4:0];
  end

  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exp;
  logic [23:0] s1_man_large;
  logic [23:0] s1_man_small;
  logic [4:0]  s1_shift;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sign      <= a_larger ? sign_a : sign_b;
    s1_subtract  <= sign_a ^ sign_b;
    s1_exp       <= a_larger ? exp_a : exp_b;
    s1_man_large <= a_larger ? man_a : man_b;
    s1_man_small <= a_larger ? man_b : man_a;
    s1_shift     <= shift;
    s1_nan       <= nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
    s1_inf       <= inf_a | inf_b;
    s1_inf_sign  <= inf_a ? sign_a : sign_b;
    s1_zero_sign <= sign_a & sign_b;
  end

  // ==========================================================================
  // Stage 2: align the smaller operand, add or subtract
  // ==========================================================================
  logic [56:0] aligned;
  logic [26:0] small_ext;
  logic [26:0] large_ext;
  logic [27:0] raw;

  always_comb begin
    aligned   = {s1_man_small, 33'd0} >> s1_shift;
    small_ext = {aligned[56:31], |aligned[30:0]};
    large_ext = {s1_man_large, 3'b000};

    if (s1_subtract) begin
      raw = {1'b0, large_ext} - {1'b0, small_ext};
    end else begin
      raw = {1'b0, large_ext} + {1'b0, small_ext};
    end
  end

  logic [27:0] s2_raw;
  logic        s2_sign;
  logic [7:0]  s2_exp;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_raw       <= raw;
    s2_sign      <= s1_sign;
    s2_exp       <= s1_exp;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // ==========================================================================
  // Stage 3: leading-zero count and normalize
  // ==========================================================================
  // The count and the shift are built together, halving the window each step.
  logic [31:0] norm_16;
  logic [31:0] norm_8;
  logic [31:0] norm_4;
  logic [31:0] norm_2;
  logic [30:0] norm_1;
  logic [4:0]  lead_zeros;
  logic        raw_zero;

  always_comb begin
    lead_zeros[4] = (s2_raw[27:12] == 16'd0);
    norm_16       = lead_zeros[4] ? {s2_raw[11:0], 20'd0} : {s2_raw, 4'd0};
    lead_zeros[3] = (norm_16[31:24] == 8'd0);
    norm_8        = lead_zeros[3] ? {norm_16[23:0], 8'd0} : norm_16;
    lead_zeros[2] = (norm_8[31:28] == 4'd0);
    norm_4        = lead_zeros[2] ? {norm_8[27:0], 4'd0} : norm_8;
    lead_zeros[1] = (norm_4[31:30] == 2'd0);
    norm_2        = lead_zeros[1] ? {norm_4[29:0], 2'd0} : norm_4;
    lead_zeros[0] = ~norm_2[31];
    norm_1        = lead_zeros[0] ? {norm_2[29:0], 1'b0} : norm_2[30:0];
    raw_zero      = (s2_raw == 28'd0);
  end

  logic [22:0] s3_frac;
  logic        s3_guard;
  logic        s3_sticky;
  logic [4:0]  s3_lead_zeros;
  logic        s3_zero;
  logic        s3_sign;
  logic [7:0]  s3_exp;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic        s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_frac       <= norm_1[30:8];
    s3_guard      <= norm_1[7];
    s3_sticky     <= |norm_1[6:0];
    s3_lead_zeros <= lead_zeros;
    s3_zero       <= raw_zero;
    s3_sign       <= s2_sign;
    s3_exp        <= s2_exp;
    s3_nan        <= s2_nan;
    s3_inf        <= s2_inf;
    s3_inf_sign   <= s2_inf_sign;
    s3_zero_sign  <= s2_zero_sign;
  end

  // ==========================================================================
  // Stage 4: round, range check, pack
  // ==========================================================================
  logic        round_up;
  logic [23:0] frac_round;
  logic [9:0]  exp_base;
  logic [9:0]  exp_carry;
  logic [9:0]  exp_final;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;

  always_comb begin
    round_up   = s3_guard & (s3_sticky | s3_frac[0]);
    frac_round = {1'b0, s3_frac} + {23'd0, round_up};

    // biased exponent of the leading bit, signed, before the rounding carry
    exp_base  = {2'b00, s3_exp} + 10'd1 - {5'd0, s3_lead_zeros};
    exp_carry = {2'b00, s3_exp} + 10'd2 - {5'd0, s3_lead_zeros};
    exp_final = frac_round[23] ? exp_carry : exp_base;
    overflow  = ~exp_final[9] & (exp_final[8:0] >= 9'd255);
    underflow = exp_final[9] | (exp_final == 10'd0);

    if (s3_nan) begin
      result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      result = {s3_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {s3_sign, 31'd0};
    end else begin
      result = {s3_sign, exp_final[7:0], frac_round[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
