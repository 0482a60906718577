// ============================================================================
// gather.sv : C and B factor banks with refill write queues
// ============================================================================
module gather #(
  parameter int LANES = mttkrp_pkg::LANES_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [16/LANES-1:0]         phase_hot,
  input  logic                        bc_valid,
  input  logic                        bc_sel,
  input  logic [7:0]                  bc_addr,
  input  logic [255:0]                bc_data,
  input  logic                        bc_last,
  input  logic                        slot_valid,
  input  logic                        slot_half,
  input  logic [6:0]                  slot_kl,
  input  logic [6:0]                  slot_jl,
  input  logic                        slot_fiber_end,
  input  logic                        block_end,
  input  logic                        block_end_half,
  output logic [1:0]                  half_loaded,
  output logic                        bank_hold,
  output logic [LANES*16-1:0]         c_operand,
  output logic [LANES*16-1:0]         b_operand,
  output logic                        busy
);

  localparam int SLOT  = 16 / LANES;
  localparam int STEP  = SLOT / 4;
  localparam int DEPTH = 4;

  // Reads that can still land on one bank between the hold decision and the
  // last read of the slot being decided (C: two, B: three)
  localparam logic [2:0] C_HOLD = 3'(DEPTH - 2 + 1);
  localparam logic [2:0] B_HOLD = 3'(DEPTH - 3 + 1);

  localparam int PH_C_VALID = 2 % SLOT;
  localparam int PH_B_STAGE = 3 % SLOT;
  localparam int PH_B_MID   = 6 % SLOT;
  localparam int PH_B_VALID = 9 % SLOT;

  localparam int SET_C = 0;
  localparam int SET_B = 1;

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================
  // C bank b is read in slot cycle b*STEP+1; B bank b four cycles later,
  // from a copy of the slot taken at phase 3
  logic       b_stage_valid_q;
  logic       b_stage_half_q;
  logic [6:0] b_stage_jl_q;
  logic       read_next [2][4];
  logic [7:0] read_addr [2];

  always_ff @(posedge clk) begin
    if (local_rst) begin
      b_stage_valid_q <= 1'b0;
    end else if (phase_hot[PH_B_STAGE]) begin
      b_stage_valid_q <= slot_valid && slot_fiber_end;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_hot[PH_B_STAGE]) begin
      b_stage_half_q <= slot_half;
      b_stage_jl_q   <= slot_jl;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_next[SET_C][b] = slot_valid && phase_hot[(b * STEP) % SLOT];
      read_next[SET_B][b] = b_stage_valid_q && phase_hot[(4 + b * STEP) % SLOT];
    end
  end

  assign read_addr[SET_C] = {slot_half, slot_kl};
  assign read_addr[SET_B] = {b_stage_half_q, b_stage_jl_q};

  // ==========================================================================
  // Refill write queues
  // ==========================================================================
  // Lane reads win. A beat goes straight to its bank when the queue is empty
  // and the bank is free, so a queue grows only in read cycles. Entries shift
  // toward entry 0, which feeds the bank without a multiplexer.
  logic [7:0]  queue_addr_q [2][4][DEPTH];
  logic [63:0] queue_data_q [2][4][DEPTH];
  logic [2:0]  queue_count_q [2][4];
  logic        arrive [2];
  logic        queue_push [2][4];
  logic        queue_pop [2][4];
  logic [2:0]  push_index [2][4];

  assign arrive[SET_C] = bc_valid && !bc_sel;
  assign arrive[SET_B] = bc_valid && bc_sel;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        queue_pop[s][b]  = !read_next[s][b] && (queue_count_q[s][b] != 3'd0);
        queue_push[s][b] = arrive[s] && (read_next[s][b] || (queue_count_q[s][b] != 3'd0));
        push_index[s][b] = queue_count_q[s][b] - 3'(queue_pop[s][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (queue_push[s][b] && (push_index[s][b] == 3'(e))) begin
            queue_addr_q[s][b][e] <= bc_addr;
            queue_data_q[s][b][e] <= bc_data[64*b +: 64];
          end else if (queue_pop[s][b] && (3'(e + 1) < queue_count_q[s][b])) begin
            queue_addr_q[s][b][e] <= queue_addr_q[s][b][(e + 1) % DEPTH];
            queue_data_q[s][b][e] <= queue_data_q[s][b][(e + 1) % DEPTH];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          queue_count_q[s][b] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          queue_count_q[s][b] <= queue_count_q[s][b] + 3'(queue_push[s][b]) - 3'(queue_pop[s][b]);
        end
      end
    end
  end

  // ==========================================================================
  // Bank controls, registered beside the macros
  // ==========================================================================
  logic        mem_ce_q    [2][4];
  logic        mem_we_q    [2][4];
  logic [7:0]  mem_addr_q  [2][4];
  logic [63:0] mem_wdata_q [2][4];
  logic [63:0] mem_rdata   [2][4];
  logic        mem_read_q  [2][4];

  always_ff @(posedge clk) begin
    if (local_rst) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          mem_ce_q[s][b]   <= 1'b0;
          mem_we_q[s][b]   <= 1'b0;
          mem_read_q[s][b] <= 1'b0;
        end
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 4; b++) begin
          mem_ce_q[s][b]   <= read_next[s][b] || queue_pop[s][b] || arrive[s];
          mem_we_q[s][b]   <= !read_next[s][b];
          mem_read_q[s][b] <= mem_ce_q[s][b] && !mem_we_q[s][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (read_next[s][b]) begin
          mem_addr_q[s][b] <= read_addr[s];
        end else if (queue_pop[s][b]) begin
          mem_addr_q[s][b]  <= queue_addr_q[s][b][0];
          mem_wdata_q[s][b] <= queue_data_q[s][b][0];
        end else if (arrive[s]) begin
          mem_addr_q[s][b]  <= bc_addr;
          mem_wdata_q[s][b] <= bc_data[64*b +: 64];
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      sram_256x64 u_mem (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (mem_ce_q[s][b]),
        .we      (mem_we_q[s][b]),
        .addr    (mem_addr_q[s][b]),
        .wdata   (mem_wdata_q[s][b]),
        .rdata   (mem_rdata[s][b])
      );
    end
  end

  // ==========================================================================
  // Read data registers
  // ==========================================================================
  logic [255:0] row_q [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (mem_read_q[s][b]) begin
          row_q[s][64*b +: 64] <= mem_rdata[s][b];
        end
      end
    end
  end

  // ==========================================================================
  // Lane operands
  // ==========================================================================
  // Lane l takes element LANES*j+l in slot cycle j. C operands are taken
  // three cycles after the slot cycle, B operands ten.
  logic c_valid_q;
  logic b_mid_q;
  logic b_valid_q;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      c_valid_q <= 1'b0;
      b_mid_q   <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      if (phase_hot[PH_C_VALID]) begin
        c_valid_q <= slot_valid;
      end
      if (phase_hot[PH_B_MID]) begin
        b_mid_q <= b_stage_valid_q;
      end
      if (phase_hot[PH_B_VALID]) begin
        b_valid_q <= b_mid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOT; j++) begin
      for (int l = 0; l < LANES; l++) begin
        if (c_valid_q && phase_hot[(3 + j) % SLOT]) begin
          c_operand[16*l +: 16] <= row_q[SET_C][16*(LANES*j + l) +: 16];
        end
        if (b_valid_q && phase_hot[(10 + j) % SLOT]) begin
          b_operand[16*l +: 16] <= row_q[SET_B][16*(LANES*j + l) +: 16];
        end
      end
    end
  end

  // ==========================================================================
  // Bank half status
  // ==========================================================================
  // A half counts as loaded once the beat marked last has arrived and no
  // write to that half is left in a queue or a bank control register
  logic [1:0] pending_q;
  logic [1:0] half_writing;

  always_comb begin
    half_writing = '0;
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (3'(e) < queue_count_q[s][b]) begin
            half_writing[queue_addr_q[s][b][e][7]] = 1'b1;
          end
        end
        if (mem_ce_q[s][b] && mem_we_q[s][b]) begin
          half_writing[mem_addr_q[s][b][7]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      pending_q   <= '0;
      half_loaded <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (block_end && (block_end_half == 1'(h))) begin
          half_loaded[h] <= 1'b0;
        end else if (pending_q[h] && !half_writing[h]) begin
          half_loaded[h] <= 1'b1;
        end
        if (bc_valid && bc_last && (bc_addr[7] == 1'(h))) begin
          pending_q[h] <= 1'b1;
        end else if (pending_q[h] && !half_writing[h]) begin
          pending_q[h] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Slot hold for queue pressure
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (local_rst) begin
      bank_hold <= 1'b0;
    end else begin
      bank_hold <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        if ((queue_count_q[SET_C][b] >= C_HOLD) || (queue_count_q[SET_B][b] >= B_HOLD)) begin
          bank_hold <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    busy = (pending_q != 2'b00);
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        if ((queue_count_q[s][b] != 3'd0) || mem_ce_q[s][b]) begin
          busy = 1'b1;
        end
      end
    end
  end

endmodule
