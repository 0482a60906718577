// ============================================================================
// mttkrp_tile.sv : MTTKRP tile, walker, lanes and A-partial buffer
// ============================================================================
module mttkrp_tile #(
  parameter int LANES = mttkrp_pkg::LANES_DEFAULT
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_enable,
  input  logic         bc_valid,
  input  logic         bc_sel,
  input  logic [7:0]   bc_addr,
  input  logic [255:0] bc_data,
  input  logic         bc_last,
  input  logic         csf_valid,
  input  logic [63:0]  csf_data,
  input  logic         csf_last,
  input  logic         csf_group_end,
  output logic         csf_credit,
  output logic         drain_req,
  input  logic         drain_grant,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic [6:0]   drain_row,
  output logic         sts_retire,
  output logic         sts_block_done,
  output logic         sts_drain_done,
  output logic         sts_bank_stall,
  output logic         sts_drain_hold,
  output logic         sts_busy,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SLOT = 16 / LANES;

  logic                tile_clk;
  logic                lanes_clk;
  logic                apart_clk;
  logic                rst;
  logic                job_start;
  logic [SLOT-1:0]     phase_hot;
  logic                tile_busy;
  logic                unit_busy;
  logic                pipe_busy;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Input port registers
  // ==========================================================================
  logic         bc_valid_q;
  logic         bc_sel_q;
  logic [7:0]   bc_addr_q;
  logic [255:0] bc_data_q;
  logic         bc_last_q;
  logic         csf_valid_q;
  logic [63:0]  csf_data_q;
  logic         csf_last_q;
  logic         csf_group_end_q;
  logic         drain_grant_q;

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      bc_valid_q    <= 1'b0;
      csf_valid_q   <= 1'b0;
      drain_grant_q <= 1'b0;
    end else begin
      bc_valid_q    <= bc_valid;
      csf_valid_q   <= csf_valid;
      drain_grant_q <= drain_grant;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (bc_valid) begin
      bc_sel_q  <= bc_sel;
      bc_addr_q <= bc_addr;
      bc_data_q <= bc_data;
      bc_last_q <= bc_last;
    end
    if (csf_valid) begin
      csf_data_q      <= csf_data;
      csf_last_q      <= csf_last;
      csf_group_end_q <= csf_group_end;
    end
  end

  // ==========================================================================
  // Control, reset and clock gates
  // ==========================================================================
  logic slot_valid;
  logic drain_owed;
  logic apart_busy;

  tile_ctl #(.LANES(LANES)) u_ctl (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_enable   (cfg_enable),
    .scan_en      (scan_en),
    .tile_busy    (tile_busy),
    .slot_valid   (slot_valid),
    .drain_owed   (drain_owed),
    .apart_busy   (apart_busy),
    .tile_clk     (tile_clk),
    .lanes_clk    (lanes_clk),
    .apart_clk    (apart_clk),
    .rst          (rst),
    .job_start    (job_start),
    .pipe_busy    (pipe_busy),
    .phase_hot    (phase_hot)
  );

  // ==========================================================================
  // CSF buffer
  // ==========================================================================
  logic        credit;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_final;
  logic        word_group_end;
  logic        word_pop;
  logic        word_skip;
  logic        csf_busy;

  csf_buf u_csf (
    .clk            (tile_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (csf_valid_q),
    .in_data        (csf_data_q),
    .in_last        (csf_last_q),
    .in_group_end   (csf_group_end_q),
    .credit         (credit),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_final     (word_final),
    .word_group_end (word_group_end),
    .word_pop       (word_pop),
    .word_skip      (word_skip),
    .busy           (csf_busy)
  );

  // ==========================================================================
  // Walker
  // ==========================================================================
  logic [1:0]  half_loaded;
  logic        bank_hold;
  logic [1:0]  drained;
  logic [6:0]  drain_row_int;
  logic        drain_taken;
  logic        drain_clear;
  logic [7:0]  pass_row;
  logic [mttkrp_pkg::TILE_ROWS-1:0] row_written;
  logic        row_first;
  logic        drain_done;
  logic        block_end;
  logic        block_end_half;
  logic        block_done;
  logic [15:0] slot_value;
  logic [6:0]  slot_kl;
  logic [6:0]  slot_jl;
  logic [6:0]  slot_il;
  logic        slot_half;
  logic        slot_first_nz;
  logic        slot_first_fiber;
  logic        slot_fiber_end;
  logic        slot_slice_end;
  logic        retire;
  logic        bank_stall;
  logic        drain_stall;
  logic        walker_busy;

  walker #(.LANES(LANES)) u_walker (
    .clk              (tile_clk),
    .rst              (rst),
    .job_start        (job_start),
    .phase_hot        (phase_hot),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_final       (word_final),
    .word_group_end   (word_group_end),
    .word_pop         (word_pop),
    .word_skip        (word_skip),
    .half_loaded      (half_loaded),
    .bank_hold        (bank_hold),
    .drained          (drained),
    .drain_row        (drain_row_int),
    .drain_taken      (drain_taken),
    .drain_clear      (drain_clear),
    .drain_owed       (drain_owed),
    .pass_row         (pass_row),
    .row_written      (row_written),
    .row_first        (row_first),
    .block_end        (block_end),
    .block_end_half   (block_end_half),
    .block_done       (block_done),
    .slot_valid       (slot_valid),
    .slot_value       (slot_value),
    .slot_kl          (slot_kl),
    .slot_jl          (slot_jl),
    .slot_il          (slot_il),
    .slot_half        (slot_half),
    .slot_first_nz    (slot_first_nz),
    .slot_first_fiber (slot_first_fiber),
    .slot_fiber_end   (slot_fiber_end),
    .slot_slice_end   (slot_slice_end),
    .retire           (retire),
    .bank_stall       (bank_stall),
    .drain_stall      (drain_stall),
    .busy             (walker_busy)
  );

  // ==========================================================================
  // Factor gather
  // ==========================================================================
  logic [LANES*16-1:0] c_operand;
  logic [LANES*16-1:0] b_operand;
  logic                gather_busy;

  gather #(.LANES(LANES)) u_gather (
    .clk            (tile_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .phase_hot      (phase_hot),
    .bc_valid       (bc_valid_q),
    .bc_sel         (bc_sel_q),
    .bc_addr        (bc_addr_q),
    .bc_data        (bc_data_q),
    .bc_last        (bc_last_q),
    .slot_valid     (slot_valid),
    .slot_half      (slot_half),
    .slot_kl        (slot_kl),
    .slot_jl        (slot_jl),
    .slot_fiber_end (slot_fiber_end),
    .block_end      (block_end),
    .block_end_half (block_end_half),
    .half_loaded    (half_loaded),
    .bank_hold      (bank_hold),
    .c_operand      (c_operand),
    .b_operand      (b_operand),
    .busy           (gather_busy)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES*32-1:0] p_sum;
  logic                fiber_valid;
  logic                fiber_first;
  logic                fiber_slice_end;
  logic [6:0]          fiber_il;
  logic                row_update;
  logic [6:0]          row_il;
  logic [127:0]        o_word;
  logic                o_valid;
  logic [1:0]          o_index;

  l3_lanes #(.LANES(LANES)) u_l3 (
    .clk              (lanes_clk),
    .rst              (rst),
    .phase_hot        (phase_hot),
    .slot_valid       (slot_valid),
    .slot_value       (slot_value),
    .slot_il          (slot_il),
    .slot_first_nz    (slot_first_nz),
    .slot_first_fiber (slot_first_fiber),
    .slot_fiber_end   (slot_fiber_end),
    .slot_slice_end   (slot_slice_end),
    .c_operand        (c_operand),
    .p_sum            (p_sum),
    .fiber_valid      (fiber_valid),
    .fiber_first      (fiber_first),
    .fiber_slice_end  (fiber_slice_end),
    .fiber_il         (fiber_il)
  );

  l2_lanes #(.LANES(LANES)) u_l2 (
    .clk             (lanes_clk),
    .rst             (rst),
    .phase_hot       (phase_hot),
    .p_sum           (p_sum),
    .fiber_valid     (fiber_valid),
    .fiber_first     (fiber_first),
    .fiber_slice_end (fiber_slice_end),
    .fiber_il        (fiber_il),
    .b_operand       (b_operand),
    .row_update      (row_update),
    .row_il          (row_il),
    .o_word          (o_word),
    .o_valid         (o_valid),
    .o_index         (o_index)
  );

  // ==========================================================================
  // A-partial buffer
  // ==========================================================================
  logic         drain_req_int;
  logic         drain_valid_int;
  logic [127:0] drain_data_int;

  apart #(.LANES(LANES)) u_apart (
    .clk         (apart_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .phase_hot   (phase_hot),
    .row_update  (row_update),
    .row_il      (row_il),
    .row_first   (row_first),
    .o_word      (o_word),
    .o_valid     (o_valid),
    .o_index     (o_index),
    .drain_owed  (drain_owed),
    .pass_row    (pass_row),
    .row_written (row_written),
    .drain_grant (drain_grant_q),
    .drain_req   (drain_req_int),
    .drain_valid (drain_valid_int),
    .drain_data  (drain_data_int),
    .drain_row   (drain_row_int),
    .drain_taken (drain_taken),
    .drain_clear (drain_clear),
    .drained     (drained),
    .drain_done  (drain_done),
    .busy        (apart_busy)
  );

  // ==========================================================================
  // Output port registers
  // ==========================================================================
  always_ff @(posedge tile_clk) begin
    if (rst) begin
      csf_credit     <= 1'b0;
      drain_req      <= 1'b0;
      drain_valid    <= 1'b0;
      sts_retire     <= 1'b0;
      sts_block_done <= 1'b0;
      sts_drain_done <= 1'b0;
      sts_bank_stall <= 1'b0;
      sts_drain_hold <= 1'b0;
      sts_busy       <= 1'b0;
    end else begin
      csf_credit     <= credit;
      drain_req      <= drain_req_int;
      drain_valid    <= drain_valid_int;
      sts_retire     <= retire;
      sts_block_done <= block_done;
      sts_drain_done <= drain_done;
      sts_bank_stall <= bank_stall;
      sts_drain_hold <= drain_stall;
      sts_busy       <= unit_busy;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (drain_valid_int) begin
      drain_data <= drain_data_int;
      drain_row  <= drain_row_int;
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================
  // The gate also stays open until every output pulse has returned to zero
  assign unit_busy = walker_busy || csf_busy || gather_busy || apart_busy || pipe_busy || bc_valid_q
                  || csf_valid_q;
  assign tile_busy = unit_busy || csf_credit || drain_valid || sts_retire || sts_block_done
                  || sts_drain_done || sts_bank_stall || sts_drain_hold || sts_busy;

endmodule
