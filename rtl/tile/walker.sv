// ============================================================================
// walker.sv : CSF record walker, one nonzero per slot
// ============================================================================
module walker #(
  parameter int LANES = mttkrp_pkg::LANES_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        job_start,
  input  logic [16/LANES-1:0]         phase_hot,
  input  logic                        word_valid,
  // Record bits above each type's fields are zero and unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 word_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        word_last,
  input  logic                        word_final,
  input  logic                        word_group_end,
  output logic                        word_pop,
  output logic                        word_skip,
  input  logic [1:0]                  half_loaded,
  input  logic                        bank_hold,
  input  logic                        drain_done,
  output logic                        block_end,
  output logic                        block_end_half,
  output logic                        block_done,
  output logic                        group_wait,
  output logic                        slot_valid,
  output logic [15:0]                 slot_value,
  output logic [6:0]                  slot_kl,
  output logic [6:0]                  slot_jl,
  output logic [6:0]                  slot_il,
  output logic                        slot_half,
  output logic                        slot_first_nz,
  output logic                        slot_first_fiber,
  output logic                        slot_fiber_end,
  output logic                        slot_slice_end,
  output logic                        retire,
  output logic                        bank_stall,
  output logic                        busy
);

  localparam int SLOT      = 16 / LANES;
  localparam int PH_DECIDE = SLOT - 1;

  // The last bank read of a block's final slot comes at most 12 cycles after
  // the walker leaves its segment
  localparam int DONE_DELAY = 16;

  typedef enum logic [1:0] {
    WAIT_BLOCK,
    RUN,
    WAIT_DRAIN
  } state_t;

  logic local_rst;

  always_ff @(posedge clk) begin
    local_rst <= rst;
  end

  // ==========================================================================
  // Walk state
  // ==========================================================================
  state_t     state_q;
  logic       half_q;
  logic       record_sel_q;
  logic [6:0] il_q;
  logic [6:0] jl_q;
  logic       first_fiber_q;
  logic       first_nz_q;

  // ==========================================================================
  // Head record
  // ==========================================================================
  logic [1:0]  record_type;
  logic [24:0] record;
  logic        run_valid;
  logic        start;
  logic        nonzero_ready;
  logic        issue;
  logic        advance;
  logic        seg_end;

  // No wait state at a block start, so the next segment's slice and fiber
  // records fill the free cycles of the previous block's last slot
  assign start         = (state_q == WAIT_BLOCK) && half_loaded[half_q] && !job_start;
  assign record_type   = record_sel_q ? word_data[63:62] : word_data[31:30];
  assign record        = record_sel_q ? word_data[56:32] : word_data[24:0];
  assign run_valid     = ((state_q == RUN) || start) && word_valid;
  assign nonzero_ready = run_valid && (record_type == mttkrp_pkg::REC_NONZERO) && phase_hot[PH_DECIDE];

  // A pad record skips the rest of its CSF half at once. When the half does
  // not end the segment, the next half holds only pads and is skipped too.
  always_comb begin
    issue     = 1'b0;
    advance   = 1'b0;
    word_skip = 1'b0;
    if (run_valid) begin
      case (record_type)
        mttkrp_pkg::REC_SLICE: begin
          advance = 1'b1;
        end
        mttkrp_pkg::REC_FIBER: begin
          advance = 1'b1;
        end
        mttkrp_pkg::REC_NONZERO: begin
          issue   = nonzero_ready && !bank_hold;
          advance = issue;
        end
        default: begin
          word_skip = 1'b1;
        end
      endcase
    end
  end

  assign word_pop = advance && record_sel_q;
  assign seg_end  = (word_pop && word_last) || (word_skip && word_final);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      state_q      <= WAIT_BLOCK;
      half_q       <= 1'b0;
      record_sel_q <= 1'b0;
      group_wait   <= 1'b0;
    end else begin
      if (state_q == WAIT_BLOCK) begin
        if (job_start) begin
          half_q <= 1'b0;
        end else if (run_valid) begin
          state_q <= RUN;
        end
      end
      if ((state_q == WAIT_DRAIN) && drain_done) begin
        group_wait <= 1'b0;
        state_q    <= WAIT_BLOCK;
      end
      if (word_skip) begin
        record_sel_q <= 1'b0;
      end else if (advance) begin
        record_sel_q <= !record_sel_q;
      end
      if (seg_end) begin
        half_q       <= !half_q;
        record_sel_q <= 1'b0;
        if (word_group_end) begin
          group_wait <= 1'b1;
          state_q    <= WAIT_DRAIN;
        end else begin
          state_q <= WAIT_BLOCK;
        end
      end
    end
  end

  // ==========================================================================
  // Slice and fiber context
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (run_valid && (record_type == mttkrp_pkg::REC_SLICE)) begin
      il_q <= record[6:0];
    end
    if (run_valid && (record_type == mttkrp_pkg::REC_FIBER)) begin
      jl_q <= record[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      first_fiber_q <= 1'b1;
      first_nz_q    <= 1'b1;
    end else if (run_valid) begin
      if (record_type == mttkrp_pkg::REC_SLICE) begin
        first_fiber_q <= 1'b1;
      end else if (record_type == mttkrp_pkg::REC_FIBER) begin
        first_nz_q <= 1'b1;
      end else if (issue) begin
        first_nz_q <= 1'b0;
        if (record[23] || record[24]) begin
          first_fiber_q <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (local_rst) begin
      slot_valid <= 1'b0;
      retire     <= 1'b0;
      bank_stall <= 1'b0;
    end else begin
      if (phase_hot[PH_DECIDE]) begin
        slot_valid <= issue;
      end
      retire     <= issue;
      bank_stall <= nonzero_ready && bank_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_value       <= record[15:0];
      slot_kl          <= record[22:16];
      slot_fiber_end   <= record[23] || record[24];
      slot_slice_end   <= record[24];
      slot_jl          <= jl_q;
      slot_il          <= il_q;
      slot_half        <= half_q;
      slot_first_nz    <= first_nz_q;
      slot_first_fiber <= first_fiber_q;
    end
  end

  // ==========================================================================
  // Block end and block done
  // ==========================================================================
  logic [4:0] done_count_q [2];

  always_ff @(posedge clk) begin
    if (local_rst) begin
      block_end      <= 1'b0;
      block_end_half <= 1'b0;
    end else begin
      block_end      <= seg_end;
      block_end_half <= half_q;
    end
  end

  // One counter per half: a half is loaded again only after its done pulse
  always_ff @(posedge clk) begin
    if (local_rst) begin
      done_count_q[0] <= '0;
      done_count_q[1] <= '0;
      block_done      <= 1'b0;
    end else begin
      block_done <= (done_count_q[0] == 5'd1) || (done_count_q[1] == 5'd1);
      for (int h = 0; h < 2; h++) begin
        if (block_end && (block_end_half == 1'(h))) begin
          done_count_q[h] <= 5'(DONE_DELAY);
        end else if (done_count_q[h] != 5'd0) begin
          done_count_q[h] <= done_count_q[h] - 5'd1;
        end
      end
    end
  end

  assign busy = (state_q != WAIT_BLOCK) || slot_valid || (done_count_q[0] != 5'd0)
             || (done_count_q[1] != 5'd0);

endmodule
