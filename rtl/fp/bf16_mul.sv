// ============================================================================
// bf16_mul.sv : BF16 by BF16 multiply to FP32, two stages
// ============================================================================
module bf16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] p
);

  // ==========================================================================
  // Stage 1: classify, two partial products, exponent sum
  // ==========================================================================
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [7:0]  man_a;
  logic [7:0]  man_b;

  always_comb begin
    zero_a = (a[14:7] == 8'h00);
    zero_b = (b[14:7] == 8'h00);
    inf_a  = (a[14:7] == 8'hFF) && (a[6:0] == 7'd0);
    inf_b  = (b[14:7] == 8'hFF) && (b[6:0] == 7'd0);
    nan_a  = (a[14:7] == 8'hFF) && (a[6:0] != 7'd0);
    nan_b  = (b[14:7] == 8'hFF) && (b[6:0] != 7'd0);
    man_a  = {1'b1, a[6:0]};
    man_b  = {1'b1, b[6:0]};
  end

  // The product is split by nibble of b and summed in stage 2, which leaves
  // stage 1 room for the operand select in front of it.
  logic [11:0] s1_part_low;
  logic [11:0] s1_part_high;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_part_low  <= {4'd0, man_a} * {8'd0, man_b[3:0]};
    s1_part_high <= {4'd0, man_a} * {8'd0, man_b[7:4]};
    s1_exp       <= {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
    s1_sign      <= a[15] ^ b[15];
    s1_nan       <= nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
    s1_inf       <= inf_a | inf_b;
    s1_zero      <= zero_a | zero_b;
  end

  // ==========================================================================
  // Stage 2: final product, normalize, range check, pack
  // ==========================================================================
  logic [15:0] product;
  logic [22:0] frac;
  logic [9:0]  exp_carry;
  logic [9:0]  exp_final;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;

  always_comb begin
    product   = {4'd0, s1_part_low} + {s1_part_high, 4'd0};
    frac      = product[15] ? {product[14:0], 8'd0} : {product[13:0], 9'd0};
    exp_carry = s1_exp + 10'd1;
    exp_final = product[15] ? exp_carry : s1_exp;
    overflow  = ~exp_final[9] & (exp_final[8:0] >= 9'd255);
    underflow = exp_final[9] | (exp_final == 10'd0);

    if (s1_nan) begin
      result = 32'h7FC0_0000;
    end else if (s1_inf) begin
      result = {s1_sign, 8'hFF, 23'd0};
    end else if (s1_zero | underflow) begin
      result = {s1_sign, 31'd0};
    end else if (overflow) begin
      result = {s1_sign, 8'hFF, 23'd0};
    end else begin
      result = {s1_sign, exp_final[7:0], frac};
    end
  end

  always_ff @(posedge clk) begin
    p <= result;
  end

endmodule
