// ============================================================================
// tile_ctl.sv : tile reset, phase counter and clock gates
// ============================================================================
module tile_ctl #(
  parameter int LANES = mttkrp_pkg::LANES_DEFAULT
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                cfg_enable,
  input  logic                scan_en,
  input  logic                tile_busy,
  input  logic                slot_valid,
  input  logic                drain_owed,
  input  logic                apart_busy,
  output logic                tile_clk,
  output logic                lanes_clk,
  output logic                apart_clk,
  output logic                rst,
  output logic                job_start,
  output logic                pipe_busy,
  output logic [16/LANES-1:0] phase_hot
);

  localparam int SLOT    = 16 / LANES;
  localparam int STEP    = SLOT / 4;
  localparam int PHASE_W = $clog2(SLOT);

  // Reset is held this many cycles after the port releases it, and the tile
  // gate stays open GATE_HOLD cycles longer so that every local reset stage
  // sees the release
  localparam int STRETCH   = 8;
  localparam int GATE_HOLD = 3;
  localparam int COUNT_MAX = STRETCH + GATE_HOLD;

  // Slots that a unit stays clocked after the last valid slot: the lanes
  // past its last output word (slot cycle 22 + 4*STEP), the A-partial unit
  // past its last write (slot cycle 23 + 4*STEP)
  localparam int LANE_SLOTS  = 32 / SLOT + 1;
  localparam int APART_SLOTS = (36 + 4 * STEP) / SLOT + 1;

  localparam logic [PHASE_W-1:0] PH_LAST   = PHASE_W'(SLOT - 1);
  localparam int                 PH_UPDATE = 1;

  // ==========================================================================
  // Free-running port registers and reset stretch
  // ==========================================================================
  logic       rst_port_q;
  logic       enable_port_q;
  logic       enable_prev_q;
  logic [3:0] stretch_q;
  logic       override;

  always_ff @(posedge core_clk) begin
    rst_port_q <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_port_q) begin
      stretch_q <= '0;
    end else if (stretch_q != 4'(COUNT_MAX)) begin
      stretch_q <= stretch_q + 4'd1;
    end
  end

  assign override = !rst_port_q || (stretch_q < 4'(COUNT_MAX));

  always_ff @(posedge core_clk) begin
    rst <= !rst_port_q || (stretch_q < 4'(STRETCH));
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      enable_port_q <= 1'b0;
      enable_prev_q <= 1'b0;
      job_start     <= 1'b0;
    end else begin
      enable_port_q <= cfg_enable;
      enable_prev_q <= enable_port_q;
      job_start     <= enable_port_q && !enable_prev_q;
    end
  end

  // ==========================================================================
  // Tile clock gate
  // ==========================================================================
  // The enable of every gate is a single register, because a gate at the
  // root has no clock latency to spare for logic. The tile gate opens with
  // the enable port register, stays open while the tile is busy, so that a
  // closed gate never freezes work, and is held open through reset.
  logic tile_gate_q;

  always_ff @(posedge core_clk) begin
    tile_gate_q <= override || cfg_enable || tile_busy;
  end

  clock_gate u_tile_gate (
    .clk     (core_clk),
    .enable  (tile_gate_q),
    .test_en (scan_en),
    .gclk    (tile_clk)
  );

  // ==========================================================================
  // Slot phase
  // ==========================================================================
  // One-hot copy for the units, so that a phase test is a single register
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] phase_next;

  assign phase_next = (phase == PH_LAST) ? '0 : phase + PHASE_W'(1);

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      phase     <= '0;
      phase_hot <= SLOT'(1);
    end else begin
      phase     <= phase_next;
      phase_hot <= SLOT'(1) << phase_next;
    end
  end

  // ==========================================================================
  // Unit gate enables
  // ==========================================================================
  // The lane gate changes only at one phase, so the lanes stop for whole
  // slots and the accumulators circulating in the adders keep their places.
  // Reset sets both gates open.
  logic [4:0] lane_slots_q;
  logic [4:0] lane_slots_next;
  logic [4:0] apart_slots_q;
  logic [4:0] apart_slots_next;
  logic       lanes_gate_q;
  logic       apart_gate_q;

  always_comb begin
    lane_slots_next  = lane_slots_q;
    apart_slots_next = apart_slots_q;
    if (slot_valid) begin
      lane_slots_next  = 5'(LANE_SLOTS);
      apart_slots_next = 5'(APART_SLOTS);
    end else begin
      if (lane_slots_q != 5'd0) begin
        lane_slots_next = lane_slots_q - 5'd1;
      end
      if (apart_slots_q != 5'd0) begin
        apart_slots_next = apart_slots_q - 5'd1;
      end
    end
  end

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      lane_slots_q  <= '0;
      apart_slots_q <= '0;
      lanes_gate_q  <= 1'b1;
    end else if (phase_hot[PH_UPDATE]) begin
      lane_slots_q  <= lane_slots_next;
      apart_slots_q <= apart_slots_next;
      lanes_gate_q  <= (lane_slots_next != 5'd0);
    end
  end

  assign pipe_busy = (apart_slots_q != 5'd0);

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      apart_gate_q <= 1'b1;
    end else begin
      apart_gate_q <= (apart_slots_q != 5'd0) || slot_valid || drain_owed || apart_busy;
    end
  end

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================
  clock_gate u_lanes_gate (
    .clk     (tile_clk),
    .enable  (lanes_gate_q),
    .test_en (scan_en),
    .gclk    (lanes_clk)
  );

  clock_gate u_apart_gate (
    .clk     (tile_clk),
    .enable  (apart_gate_q),
    .test_en (scan_en),
    .gclk    (apart_clk)
  );

endmodule
