// ============================================================================
// l2_lanes.sv : fiber partial times B row into output row
// ============================================================================
module l2_lanes #(
  parameter int LANES = mttkrp_pkg::LANES_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [16/LANES-1:0]         phase_hot,
  input  logic [LANES*32-1:0]         p_sum,
  input  logic                        fiber_valid,
  input  logic                        fiber_first,
  input  logic                        fiber_slice_end,
  input  logic [6:0]                  fiber_il,
  input  logic [LANES*16-1:0]         b_operand,
  output logic                        row_update,
  output logic [6:0]                  row_il,
  output logic [127:0]                o_word,
  output logic                        o_valid,
  output logic [1:0]                  o_index
);

  localparam int SLOT   = 16 / LANES;
  localparam int STEP   = SLOT / 4;
  localparam int PART_W = LANES * 32;

  localparam int PH_ADD = 13 % SLOT;
  localparam int PH_OUT = 17 % SLOT;

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ==========================================================================
  // Fiber partial register
  // ==========================================================================
  logic [LANES*32-1:0] partial_q;

  always_ff @(posedge clk) begin
    if (fiber_valid) begin
      partial_q <= p_sum;
    end
  end

  // ==========================================================================
  // Slot copies at the adder input and output
  // ==========================================================================
  logic       add_valid_q;
  logic       add_slice_end_q;
  logic       out_valid_q;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      add_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (phase_hot[PH_ADD]) begin
        add_valid_q <= fiber_valid;
      end
      if (phase_hot[PH_OUT]) begin
        out_valid_q <= add_valid_q && add_slice_end_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_hot[PH_ADD] && fiber_valid) begin
      add_slice_end_q <= fiber_slice_end;
      row_il          <= fiber_il;
    end
  end

  assign row_update = add_valid_q && add_slice_end_q;

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES*32-1:0] lane_sum;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] product;
    logic [31:0] sum;
    logic [31:0] loop_value;
    logic [31:0] add_a;
    logic [31:0] add_b;

    fp32_bf16_mul u_mul (
      .clk (clk),
      .a   (partial_q[32*l +: 32]),
      .b   (b_operand[16*l +: 16]),
      .p   (product)
    );

    // A slice's first product is added to -0, a slot without a fiber end
    // adds -0. Both are forced with single gates, from flags kept per lane,
    // to keep the accumulate loop short.
    logic lane_valid_q;
    logic lane_start_q;

    always_ff @(posedge clk) begin
      if (local_rst) begin
        lane_valid_q <= 1'b0;
        lane_start_q <= 1'b0;
      end else if (phase_hot[PH_ADD]) begin
        lane_valid_q <= fiber_valid;
        lane_start_q <= fiber_valid && fiber_first;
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

    assign lane_sum[32*l +: 32] = sum;
  end

  // ==========================================================================
  // Output words
  // ==========================================================================
  // Word q holds elements 4q..4q+3 and is complete after STEP slot cycles
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOT; j++) begin
      if (out_valid_q && phase_hot[(18 + j) % SLOT]) begin
        o_word[PART_W*(j % STEP) +: PART_W] <= lane_sum;
        o_index                             <= 2'(j / STEP);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= 1'b0;
      for (int j = 0; j < SLOT; j++) begin
        if (out_valid_q && phase_hot[(18 + j) % SLOT] && ((j % STEP) == STEP - 1)) begin
          o_valid <= 1'b1;
        end
      end
    end
  end

endmodule
