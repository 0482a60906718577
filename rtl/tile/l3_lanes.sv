// ============================================================================
// l3_lanes.sv : nonzero value times C row into fiber partial
// ============================================================================
module l3_lanes #(
  parameter int LANES = mttkrp_pkg::LANES_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [16/LANES-1:0]         phase_hot,
  input  logic                        slot_valid,
  input  logic [15:0]                 slot_value,
  input  logic [6:0]                  slot_il,
  input  logic                        slot_first_nz,
  input  logic                        slot_first_fiber,
  input  logic                        slot_fiber_end,
  input  logic                        slot_slice_end,
  input  logic [LANES*16-1:0]         c_operand,
  output logic [LANES*32-1:0]         p_sum,
  output logic                        fiber_valid,
  output logic                        fiber_first,
  output logic                        fiber_slice_end,
  output logic [6:0]                  fiber_il
);

  localparam int SLOT = 16 / LANES;

  localparam int PH_MUL = 3 % SLOT;
  localparam int PH_ADD = 5 % SLOT;
  localparam int PH_OUT = 9 % SLOT;

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ==========================================================================
  // Slot copies at the multiplier and adder inputs
  // ==========================================================================
  logic        mul_valid_q;
  logic [15:0] mul_value_q;
  logic        mul_first_nz_q;
  logic        mul_first_fiber_q;
  logic        mul_fiber_end_q;
  logic        mul_slice_end_q;
  logic [6:0]  mul_il_q;
  logic        add_valid_q;
  logic        add_first_fiber_q;
  logic        add_fiber_end_q;
  logic        add_slice_end_q;
  logic [6:0]  add_il_q;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      mul_valid_q <= 1'b0;
      add_valid_q <= 1'b0;
      fiber_valid <= 1'b0;
    end else begin
      if (phase_hot[PH_MUL]) begin
        mul_valid_q <= slot_valid;
      end
      if (phase_hot[PH_ADD]) begin
        add_valid_q <= mul_valid_q;
      end
      if (phase_hot[PH_OUT]) begin
        fiber_valid <= add_valid_q && add_fiber_end_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_hot[PH_MUL] && slot_valid) begin
      mul_value_q       <= slot_value;
      mul_first_nz_q    <= slot_first_nz;
      mul_first_fiber_q <= slot_first_fiber;
      mul_fiber_end_q   <= slot_fiber_end;
      mul_slice_end_q   <= slot_slice_end;
      mul_il_q          <= slot_il;
    end
    if (phase_hot[PH_ADD] && mul_valid_q) begin
      add_first_fiber_q <= mul_first_fiber_q;
      add_fiber_end_q   <= mul_fiber_end_q;
      add_slice_end_q   <= mul_slice_end_q;
      add_il_q          <= mul_il_q;
    end
    if (phase_hot[PH_OUT] && add_valid_q) begin
      fiber_first     <= add_first_fiber_q;
      fiber_slice_end <= add_slice_end_q;
      fiber_il        <= add_il_q;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // Each accumulator circulates through the adder and comes back after
  // exactly one slot, through a delay line when the slot is longer than the
  // adder
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] product;
    logic [31:0] sum;
    logic [31:0] loop_value;
    logic [31:0] add_a;
    logic [31:0] add_b;

    bf16_mul u_mul (
      .clk (clk),
      .a   (mul_value_q),
      .b   (c_operand[16*l +: 16]),
      .p   (product)
    );

    // A fiber's first product is added to -0, an idle slot adds -0. Both are
    // forced with single gates, from flags kept per lane, to keep the
    // accumulate loop short.
    logic lane_valid_q;
    logic lane_start_q;

    always_ff @(posedge clk) begin
      if (local_rst) begin
        lane_valid_q <= 1'b0;
        lane_start_q <= 1'b0;
      end else if (phase_hot[PH_ADD]) begin
        lane_valid_q <= mul_valid_q;
        lane_start_q <= mul_valid_q && mul_first_nz_q;
      end
    end

    assign add_a = {loop_value[31] | lane_start_q, loop_value[30:0] & {31{!lane_start_q}}};
    assign add_b = {product[31] | !lane_valid_q, product[30:0] & {31{lane_valid_q}}};

    fp32_add u_add (
      .clk (clk),
      .a   (add_a),
      .b   (add_b),
      .sum (sum)
    );

    if (SLOT > 4) begin : g_delay
      logic [31:0] delay_q [SLOT-4];

      always_ff @(posedge clk) begin
        delay_q[0] <= sum;
        for (int d = 1; d < SLOT - 4; d++) begin
          delay_q[d] <= delay_q[d-1];
        end
      end

      assign loop_value = delay_q[SLOT-5];
    end else begin : g_direct
      assign loop_value = sum;
    end

    assign p_sum[32*l +: 32] = sum;
  end

endmodule
