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
  input  logic [1:0]                  drained,
  input  logic [6:0]                  drain_row,
  input  logic                        drain_taken,
  input  logic                        drain_clear,
  output logic                        drain_owed,
  output logic [7:0]                  pass_row,
  output logic [mttkrp_pkg::TILE_ROWS-1:0] row_written,
  output logic                        row_first,
  output logic                        block_end,
  output logic                        block_end_half,
  output logic                        block_done,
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
  output logic                        drain_stall,
  output logic                        busy
);

  localparam int SLOT      = 16 / LANES;
  localparam int PH_DECIDE = SLOT - 1;
  localparam int PH_LOOK   = SLOT - 2;

  // The last bank read of a block's final slot comes at most 12 cycles after
  // the walker leaves its segment
  localparam int DONE_DELAY = 16;

  typedef enum logic {
    WAIT_BLOCK,
    RUN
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
  logic       last_block_q;
  logic       slice_seen_q;
  logic [1:0] ended_q;

  // ==========================================================================
  // Drain position
  // ==========================================================================
  // ended_q counts the groups whose last block the walker has left and
  // drained the groups whose drain is complete, both modulo 4. The walker is
  // at most two groups ahead: one ahead it updates the next group under the
  // interlock, two ahead it waits before the first block of group g + 2.
  logic [1:0] lead;
  logic       ahead;
  logic       behind;
  logic       row_pending;

  assign lead        = ended_q - drained;
  assign ahead       = (lead != 2'd0);
  assign behind      = lead[1];
  assign row_pending = (il_q > drain_row) || ((il_q == drain_row) && !drain_taken);
  assign drain_owed  = ahead || last_block_q;

  // Rows below pass_row have been passed in the last block of the group
  // being drained
  always_comb begin
    if (ahead) begin
      pass_row = 8'(mttkrp_pkg::TILE_ROWS);
    end else if (last_block_q && slice_seen_q) begin
      pass_row = {1'b0, il_q};
    end else begin
      pass_row = '0;
    end
  end

  // ==========================================================================
  // Head record
  // ==========================================================================
  logic [1:0]  record_type;
  logic [24:0] record;
  logic        run_valid;
  logic        start;
  logic        nonzero_ready;
  logic        drain_hold;
  logic        issue;
  logic        advance;
  logic        seg_end;
  logic        group_end;

  // No wait state at a block start, so the next segment's slice and fiber
  // records fill the free cycles of the previous block's last slot
  assign start         = (state_q == WAIT_BLOCK) && half_loaded[half_q] && !job_start && !behind;
  assign record_type   = record_sel_q ? word_data[63:62] : word_data[31:30];
  assign record        = record_sel_q ? word_data[56:32] : word_data[24:0];
  assign run_valid     = ((state_q == RUN) || start) && word_valid;
  assign nonzero_ready = run_valid && (record_type == mttkrp_pkg::REC_NONZERO) && phase_hot[PH_DECIDE];

  // A slot that ends a slice of the next group waits until the drain has
  // taken that row
  assign drain_hold = ahead && record[24] && row_pending;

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
          issue   = nonzero_ready && !bank_hold && !drain_hold;
          advance = issue;
        end
        default: begin
          word_skip = 1'b1;
        end
      endcase
    end
  end

  assign word_pop  = advance && record_sel_q;
  assign seg_end   = (word_pop && word_last) || (word_skip && word_final);
  assign group_end = seg_end && (last_block_q || word_group_end);

  always_ff @(posedge clk) begin
    if (local_rst) begin
      state_q      <= WAIT_BLOCK;
      half_q       <= 1'b0;
      record_sel_q <= 1'b0;
    end else begin
      if (state_q == WAIT_BLOCK) begin
        if (job_start) begin
          half_q <= 1'b0;
        end else if (run_valid) begin
          state_q <= RUN;
        end
      end
      if (word_skip) begin
        record_sel_q <= 1'b0;
      end else if (advance) begin
        record_sel_q <= !record_sel_q;
      end
      if (seg_end) begin
        half_q       <= !half_q;
        record_sel_q <= 1'b0;
        state_q      <= WAIT_BLOCK;
      end
    end
  end

  // Every word of a group's last block carries the group end flag
  always_ff @(posedge clk) begin
    if (local_rst) begin
      last_block_q <= 1'b0;
      slice_seen_q <= 1'b0;
      ended_q      <= '0;
    end else begin
      if (seg_end) begin
        last_block_q <= 1'b0;
        slice_seen_q <= 1'b0;
      end else begin
        if (run_valid && word_group_end) begin
          last_block_q <= 1'b1;
        end
        if (run_valid && (record_type == mttkrp_pkg::REC_SLICE)) begin
          slice_seen_q <= 1'b1;
        end
      end
      if (group_end) begin
        ended_q <= ended_q + 2'd1;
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
  // Row valid bits
  // ==========================================================================
  // A bit is set by the update that the walker decides, three cycles after
  // the decision, and cleared two cycles after the drain takes the row's
  // slot. Both go through registered two-level decodes (group of eight rows,
  // row in group) that keep the 128 enables shallow.
  logic [mttkrp_pkg::TILE_ROWS-1:0] row_written_q;
  logic [15:0]                       set_group_q;
  logic [7:0]                        set_row_q;
  logic [15:0]                       clear_group_q;
  logic [7:0]                        clear_row_q;
  logic [15:0]                       look_group_q;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      set_group_q   <= '0;
      clear_group_q <= '0;
    end else begin
      set_group_q   <= (retire && slot_slice_end) ? (16'd1 << slot_il[6:3]) : '0;
      clear_group_q <= drain_clear ? (16'd1 << drain_row[6:3]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire && slot_slice_end) begin
      set_row_q <= 8'd1 << slot_il[2:0];
    end
    if (drain_clear) begin
      clear_row_q <= 8'd1 << drain_row[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      row_written_q <= '0;
    end else begin
      for (int r = 0; r < mttkrp_pkg::TILE_ROWS; r++) begin
        if (set_group_q[r / 8] && set_row_q[r % 8]) begin
          row_written_q[r] <= 1'b1;
        end else if (clear_group_q[r / 8] && clear_row_q[r % 8]) begin
          row_written_q[r] <= 1'b0;
        end
      end
    end
  end

  assign row_written = row_written_q;

  // The bit of the slice's row is looked up in two steps, its group of
  // sixteen one cycle ahead of the decision. An update of the same row in
  // the slot before, or a drain clear in the same slot, has landed by then.
  always_ff @(posedge clk) begin
    if (phase_hot[PH_LOOK]) begin
      look_group_q <= row_written_q[16*il_q[6:4] +: 16];
    end
  end

  // The first-update flag reaches the A-partial row stage with its slot,
  // which comes LANES slots after the decision, at the same phase
  logic [LANES-1:0] first_pipe_q;

  always_ff @(posedge clk) begin
    if (phase_hot[PH_DECIDE]) begin
      first_pipe_q <= {first_pipe_q[LANES-2:0], !look_group_q[il_q[3:0]]};
    end
  end

  assign row_first = first_pipe_q[LANES-1];

  // ==========================================================================
  // Slot registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (local_rst) begin
      slot_valid  <= 1'b0;
      retire      <= 1'b0;
      bank_stall  <= 1'b0;
      drain_stall <= 1'b0;
    end else begin
      if (phase_hot[PH_DECIDE]) begin
        slot_valid <= issue;
      end
      retire      <= issue;
      bank_stall  <= nonzero_ready && bank_hold;
      drain_stall <= nonzero_ready && drain_hold;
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
             || (done_count_q[1] != 5'd0) || drain_owed;

  // ==========================================================================
  // Interlock assertions
  // ==========================================================================
  // D is the count of rows of the draining group whose drain read or zero
  // grant has been taken. An update of the next group must stay below D, and
  // an update of the draining group itself must never meet a row that the
  // drain has already taken.
  logic [7:0] taken_rows;

  assign taken_rows = {1'b0, drain_row} + 8'(drain_taken);

  logic checks_on;

  reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (local_rst),
    .seen (checks_on)
  );

  always_ff @(posedge clk) begin
    if (!local_rst && checks_on) begin
      assert (!(issue && record[24] && ahead && ({1'b0, il_q} >= taken_rows)))
        else $error("walker: next group updates a row before its drain read");
      assert (!(issue && record[24] && !ahead && ({1'b0, il_q} < taken_rows)))
        else $error("walker: update of a row that the drain has already taken");
      assert (lead != 2'd3)
        else $error("walker: more than two groups ahead of the drain");
    end
  end

endmodule
