// ============================================================================
// tile_port_monitor.sv : tile port events for the cluster bench
// ============================================================================
`timescale 1ns/1ps

module tile_port_monitor (
  input logic core_clk,
  input logic cfg_enable,
  input logic bc_valid,
  input logic bc_last,
  input logic csf_valid,
  input logic csf_last,
  input logic drain_grant,
  input logic drain_valid,
  input logic sts_retire,
  input logic sts_block_done,
  input logic sts_bank_stall,
  input logic csf_credit,
  input logic drain_req,
  input logic sts_drain_done,
  input logic sts_drain_hold,
  input logic sts_busy
);

  import bench_pkg::*;

  // Tile number from the instance name u_tile_N
  int tile;
  bit segment_open;
  int beats;

  initial begin
    string path;
    tile = -1;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_tile_") begin
        tile = path.getc(i + 7) - "0";
      end
    end
    if (tile < 0 || tile >= TILES) begin
      $error("tile port monitor in %s, which is not a tile of the cluster", path);
    end else begin
      port_monitors++;
    end
    segment_open = 1'b0;
    beats        = 0;
  end

  // Inputs are sampled at the clock edge, so every event is stamped one edge
  // after the port changed, the channel's events as well
  always @(posedge core_clk) begin
    if (tile >= 0 && tile < TILES) begin
      if (cfg_enable !== 1'b1) begin
        segment_open = 1'b0;
        beats        = 0;
      end
      if (sts_retire === 1'b1) begin
        add_tile_event(EVENT_RETIRE, tile, $realtime);
      end
      if (sts_bank_stall === 1'b1) begin
        add_tile_event(EVENT_BANK_STALL, tile, $realtime);
      end
      if (sts_block_done === 1'b1) begin
        add_tile_event(EVENT_BLOCK_DONE, tile, $realtime);
      end
      if (bc_valid === 1'b1 && bc_last === 1'b1) begin
        add_tile_event(EVENT_HALF_LOADED, tile, $realtime);
      end
      if (bc_valid === 1'b1) begin
        refill_beats[tile]++;
      end
      if (csf_valid === 1'b1) begin
        stream_words[tile]++;
      end

      // First word of each segment
      if (csf_valid === 1'b1) begin
        if (!segment_open) begin
          add_tile_event(EVENT_SEGMENT, tile, $realtime);
        end
        segment_open = csf_last !== 1'b1;
      end

      if (drain_grant === 1'b1) begin
        add_tile_event(EVENT_GRANT, tile, $realtime);
        beats = 0;
      end
      if (drain_valid === 1'b1) begin
        beats++;
        if (beats == 4) begin
          add_tile_event(EVENT_ROW_END, tile, $realtime);
        end
      end
    end
  end

  // Port timing
  // Every tile output, and cfg_enable, which the top drives, is a register on
  // the rising edge, so the value seen at a falling edge must still stand at
  // the next rising edge. A tile clocked on the wrong edge gives exact results
  // in a simulation without delays, and only this shows it.
  logic [9:0] ports_at_fall;
  bit         fall_seen = 1'b0;

  function automatic logic [9:0] registered_ports();
    return {csf_credit, drain_req, drain_valid, sts_retire, sts_block_done, sts_drain_done,
            sts_bank_stall, sts_drain_hold, sts_busy, cfg_enable};
  endfunction

  always @(negedge core_clk) begin
    ports_at_fall = registered_ports();
    fall_seen     = 1'b1;
  end

  always @(posedge core_clk) begin
    if (fall_seen && tile >= 0 && tile < TILES && registered_ports() !== ports_at_fall) begin
      $error("tile %0d: a registered port changed between a falling and the next rising edge of core_clk (%b, then %b)",
             tile, ports_at_fall, registered_ports());
    end
  end

endmodule

bind mttkrp_tile tile_port_monitor u_port_monitor (.*);
