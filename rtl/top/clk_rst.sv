// ============================================================================
// clk_rst.sv : reset synchronizers, reset stretch, cluster clock gate
// ============================================================================
module clk_rst (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_en,
  input  logic       busy,
  input  logic       access_go,
  input  logic       land_busy,
  input  logic [5:0] tile_mask,
  output logic       core_gclk,
  output logic [7:0] unit_reset,
  output logic       ring_reset,
  output logic [5:0] tile_rst_n,
  output logic [5:0] tile_enable
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic       core_sync_n;
  logic       core_reset;
  logic [5:0] stretch_count;

  reset_sync u_core_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_sync_n)
  );

  // Held for 64 cycles after release so that the reset crosses every gate
  // and port register stage, and so that the ring side samples it for at
  // least four of its own cycles.
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      stretch_count <= 6'd0;
      core_reset    <= 1'b1;
    end else begin
      if (stretch_count != 6'd63) begin
        stretch_count <= stretch_count + 6'd1;
      end
      core_reset <= (stretch_count != 6'd63);
    end
  end

  // One copy for each unit, so that no single register drives the reset and
  // clock gate enables of the whole spine.
  always_ff @(posedge core_clk) begin
    unit_reset <= {8{core_reset}};
  end

  // ==========================================================================
  // Ring reset
  // ==========================================================================
  logic ring_sync_n;

  reset_sync u_ring_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_sync_n;
  end

  // ==========================================================================
  // Tile reset and enable registers
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tile_rst_n  <= 6'd0;
      tile_enable <= 6'd0;
    end else begin
      tile_rst_n  <= 6'h3F;
      tile_enable <= tile_mask & {6{busy}};
    end
  end

  // ==========================================================================
  // Cluster clock gate
  // ==========================================================================
  logic       gate_cause;
  logic [1:0] gate_hold;
  logic       gate_enable;

  assign gate_cause = core_reset | busy | access_go | land_busy;

  // The gate stays open three cycles after the last cause, so that the pulse
  // port registers sample the idle tile outputs before the clock stops. It is
  // also open while the channel port holds a read beat, whose landing queue
  // and release run on this clock and its credits on the free-running one.
  always_ff @(posedge core_clk) begin
    if (gate_cause) begin
      gate_hold <= 2'd3;
    end else if (gate_hold != 2'd0) begin
      gate_hold <= gate_hold - 2'd1;
    end
  end

  assign gate_enable = gate_cause | (gate_hold != 2'd0);

  clock_gate u_core_cg (
    .clk     (core_clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (core_gclk)
  );

endmodule
