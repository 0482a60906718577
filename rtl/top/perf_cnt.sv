// ============================================================================
// perf_cnt.sv : tile status port registers and job counters
// ============================================================================
module perf_cnt
  import mttkrp_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        busy,
  input  logic        read_beat,

  input  logic [5:0]  sts_retire,
  input  logic [5:0]  sts_block_done,
  input  logic [5:0]  sts_drain_done,
  input  logic [5:0]  sts_bank_stall,
  input  logic [5:0]  sts_drain_hold,
  input  logic [5:0]  sts_busy,

  output logic [5:0]  block_done,
  output logic [5:0]  drain_done,
  output logic [5:0]  tile_busy,

  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_hit
);

  localparam int SLOT = 16 / LANES;

  // ==========================================================================
  // Tile status port registers
  // ==========================================================================
  logic [5:0] retire_q;
  logic [5:0] stall_q;
  logic [5:0] hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_q   <= 6'd0;
      stall_q    <= 6'd0;
      hold_q     <= 6'd0;
      block_done <= 6'd0;
      drain_done <= 6'd0;
      tile_busy  <= 6'd0;
    end else begin
      retire_q   <= sts_retire;
      stall_q    <= sts_bank_stall;
      hold_q     <= sts_drain_hold;
      block_done <= sts_block_done;
      drain_done <= sts_drain_done;
      tile_busy  <= sts_busy;
    end
  end

  // ==========================================================================
  // Per-tile counters
  // ==========================================================================
  // Counted cycles run from the first retire to SLOT cycles after the last,
  // less the slots held for a bank write queue. The running count covers
  // every such cycle since the first retire, and TILE_CYCLES copies it one
  // cycle after each retire cycle and each of the SLOT-1 cycles that follow.
  logic [31:0] retired  [6];
  logic [31:0] cycles   [6];
  logic [31:0] stalls   [6];
  logic [31:0] holds    [6];
  logic [31:0] nonzeros [6];
  logic        clear;

  assign clear = rst | start;

  for (genvar t = 0; t < 6; t++) begin : g_tile

    logic        started;
    logic [4:0]  tail;
    logic        counted;
    logic        in_window;
    logic        copy;
    logic [31:0] running;
    logic [3:0]  slot_phase;
    logic        slot_first;
    logic        slot_counted;

    // Whole slots: a bank hold is pulsed in the cycle where the held slot's
    // retire would have been, so it marks the slot from its first cycle.
    assign slot_first = retire_q[t] | (slot_phase == 4'd0);
    assign counted    = slot_first ? ~stall_q[t] : slot_counted;
    assign in_window  = retire_q[t] | (tail != 5'd0);

    always_ff @(posedge clk) begin
      if (clear) begin
        slot_phase   <= 4'd0;
        slot_counted <= 1'b0;
      end else if (busy) begin
        slot_counted <= counted;
        if (retire_q[t]) begin
          slot_phase <= 4'(1 % SLOT);
        end else if (slot_phase == 4'(SLOT - 1)) begin
          slot_phase <= 4'd0;
        end else begin
          slot_phase <= slot_phase + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        started <= 1'b0;
        tail    <= 5'd0;
      end else if (busy) begin
        if (retire_q[t]) begin
          started <= 1'b1;
          tail    <= 5'(SLOT - 1);
        end else if (tail != 5'd0) begin
          tail <= tail - 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        copy      <= 1'b0;
        cycles[t] <= 32'd0;
      end else begin
        copy <= busy & in_window;
        if (copy) begin
          cycles[t] <= running;
        end
      end
    end

    event_counter u_running (
      .clk   (clk),
      .clear (clear),
      .count (busy & (started | retire_q[t]) & counted),
      .value (running)
    );

    event_counter u_retired (
      .clk   (clk),
      .clear (clear),
      .count (busy & retire_q[t] & counted),
      .value (retired[t])
    );

    event_counter u_nonzeros (
      .clk   (clk),
      .clear (clear),
      .count (busy & retire_q[t]),
      .value (nonzeros[t])
    );

    event_counter u_stalls (
      .clk   (clk),
      .clear (clear),
      .count (busy & stall_q[t]),
      .value (stalls[t])
    );

    // A slot held for a bank write queue and the interlock at once counts
    // as a bank hold only. Holds before the first retire are outside the
    // counted window.
    event_counter u_holds (
      .clk   (clk),
      .clear (clear),
      .count (busy & started & hold_q[t] & ~stall_q[t]),
      .value (holds[t])
    );

  end

  // ==========================================================================
  // Job counters
  // ==========================================================================
  logic [31:0] read_beats;
  logic [31:0] job_cycles;

  event_counter u_read_beats (
    .clk   (clk),
    .clear (clear),
    .count (busy & read_beat),
    .value (read_beats)
  );

  event_counter u_job_cycles (
    .clk   (clk),
    .clear (clear),
    .count (busy),
    .value (job_cycles)
  );

  // ==========================================================================
  // Read port
  // ==========================================================================
  always_comb begin
    rd_data = 32'd0;
    rd_hit  = 1'b0;
    for (int t = 0; t < 6; t++) begin
      if (rd_addr == REG_TILE_BASE + REG_TILE_STRIDE * 8'(t) + 8'(TILE_RETIRED)) begin
        rd_hit  = 1'b1;
        rd_data = retired[t];
      end
      if (rd_addr == REG_TILE_BASE + REG_TILE_STRIDE * 8'(t) + 8'(TILE_CYCLES)) begin
        rd_hit  = 1'b1;
        rd_data = cycles[t];
      end
      if (rd_addr == REG_TILE_BASE + REG_TILE_STRIDE * 8'(t) + 8'(TILE_STALLS)) begin
        rd_hit  = 1'b1;
        rd_data = stalls[t];
      end
      if (rd_addr == REG_TILE_BASE + REG_TILE_STRIDE * 8'(t) + 8'(TILE_NZ)) begin
        rd_hit  = 1'b1;
        rd_data = nonzeros[t];
      end
      if (rd_addr == REG_TILE_HOLDS + 8'(t)) begin
        rd_hit  = 1'b1;
        rd_data = holds[t];
      end
    end
    if (rd_addr == REG_READ_BEATS) begin
      rd_hit  = 1'b1;
      rd_data = read_beats;
    end
    if (rd_addr == REG_JOB_CYCLES) begin
      rd_hit  = 1'b1;
      rd_data = job_cycles;
    end
  end

endmodule
