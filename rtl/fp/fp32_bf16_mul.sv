// ============================================================================
// fp32_bf16_mul.sv : FP32 by BF16 multiply, three stages, rounded
// ============================================================================
module fp32_bf16_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [15:0] b,
  output logic [31:0] p
);

  // ==========================================================================
  // Stage 1: classify, carry-save product, exponent sum
  // ==========================================================================
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] man_a;
  logic [7:0]  man_b;

  always_comb begin
    zero_a = (a[30:23] == 8'h00);
    zero_b = (b[14:7] == 8'h00);
    inf_a  = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
    inf_b  = (b[14:7] == 8'hFF) && (b[6:0] == 7'd0);
    nan_a  = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    nan_b  = (b[14:7] == 8'hFF) && (b[6:0] != 7'd0);
    man_a  = {1'b1, a[22:0]};
    man_b  = {1'b1, b[6:0]};
  end

  // Eight shifted rows of the significand, reduced to two in carry-save form.
  // Stage 2 adds the pair, so no carry ripples in this stage.
  function automatic logic [31:0] csa_sum(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] csa_carry(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [31:0] row[8];
  logic [31:0] level1[6];
  logic [31:0] level2[4];
  logic [31:0] level3[3];
  logic [31:0] sum_row;
  logic [31:0] carry_row;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = man_b[i] ? ({8'd0, man_a} << i) : 32'd0;
    end

    level1[0] = csa_sum(row[0], row[1], row[2]);
    level1[1] = csa_carry(row[0], row[1], row[2]);
    level1[2] = csa_sum(row[3], row[4], row[5]);
    level1[3] = csa_carry(row[3], row[4], row[5]);
    level1[4] = row[6];
    level1[5] = row[7];

    level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = csa_sum(level1[3], level1[4], level1[5]);
    level2[3] = csa_carry(level1[3], level1[4], level1[5]);

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];

    sum_row   = csa_sum(level3[0], level3[1], level3[2]);
    carry_row = csa_carry(level3[0], level3[1], level3[2]);
  end

  logic [31:0] s1_sum_row;
  logic [31:0] s1_carry_row;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_sum_row   <= sum_row;
    s1_carry_row <= carry_row;
    s1_exp       <= {2'b00, a[30:23]} + {2'b00, b[14:7]} - 10'd127;
    s1_sign      <= a[31] ^ b[15];
    s1_nan       <= nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
    s1_inf       <= inf_a | inf_b;
    s1_zero      <= zero_a | zero_b;
  end

  // ==========================================================================
  // Stage 2: final product, normalize
  // ==========================================================================
  logic [31:0] product;

  always_comb begin
    product = s1_sum_row + s1_carry_row;
  end

  logic [22:0] s2_frac;
  logic        s2_guard;
  logic        s2_sticky;
  logic [9:0]  s2_exp;
  logic        s2_top;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_frac   <= product[31] ? product[30:8] : product[29:7];
    s2_guard  <= product[31] ? product[7] : product[6];
    s2_sticky <= product[31] ? |product[6:0] : |product[5:0];
    s2_exp    <= s1_exp;
    s2_top    <= product[31];
    s2_sign   <= s1_sign;
    s2_nan    <= s1_nan;
    s2_inf    <= s1_inf;
    s2_zero   <= s1_zero;
  end

  // ==========================================================================
  // Stage 3: round, range check, pack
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
    round_up   = s2_guard & (s2_sticky | s2_frac[0]);
    frac_round = {1'b0, s2_frac} + {23'd0, round_up};
    exp_base  = s2_exp + {9'd0, s2_top};
    exp_carry = s2_exp + {9'd0, s2_top} + 10'd1;
    exp_final = frac_round[23] ? exp_carry : exp_base;
    overflow  = ~exp_final[9] & (exp_final[8:0] >= 9'd255);
    underflow = exp_final[9] | (exp_final == 10'd0);

    if (s2_nan) begin
      result = 32'h7FC0_0000;
    end else if (s2_inf) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero | underflow) begin
      result = {s2_sign, 31'd0};
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exp_final[7:0], frac_round[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    p <= result;
  end

endmodule
