// ============================================================================
// drain_arb.sv : output row drain from the tiles to the write port
// ============================================================================
module drain_arb (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [5:0]        tile_mask,
  input  logic [27:0]       a_base,
  input  logic [15:0]       num_groups,

  input  logic [5:0]        drain_req,
  output logic [5:0]        drain_grant,
  input  logic [5:0]        drain_valid,
  input  logic [5:0][127:0] drain_data,
  input  logic [5:0][6:0]   drain_row,
  input  logic [5:0]        drain_done,
  input  logic [5:0]        tile_busy,

  output logic              wr_want,
  input  logic              wr_ok,
  input  logic              send_ok,
  output logic              send_urgent,
  output logic              wr_req,
  output logic [27:0]       wr_addr,
  output logic              wr_beat_valid,
  output logic [255:0]      wr_beat_data,

  output logic              drain_complete
);

  // ==========================================================================
  // Tile port registers and row buffers
  // ==========================================================================
  // Each tile owns a row buffer at its tile row: three beats held behind the
  // port register, which keeps the fourth. Rows of different tiles can then
  // arrive at the same time and leave one after another.
  logic [5:0]        req_q;
  logic [5:0]        valid_q;
  logic [5:0][127:0] data_q;
  logic [5:0][6:0]   row_q;
  logic [5:0][1:0]   beat_q;
  logic [5:0]        row_full;
  logic [5:0][127:0] held_0;
  logic [5:0][127:0] held_1;
  logic [5:0][127:0] held_2;
  logic [5:0]        sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q   <= 6'd0;
      valid_q <= 6'd0;
    end else begin
      req_q   <= drain_req & tile_mask;
      valid_q <= drain_valid & tile_mask;
    end
  end

  for (genvar t = 0; t < 6; t++) begin : g_buffer

    always_ff @(posedge clk) begin
      if (drain_valid[t] & tile_mask[t]) begin
        data_q[t] <= drain_data[t];
        row_q[t]  <= drain_row[t];
      end
    end

    always_ff @(posedge clk) begin
      if (valid_q[t] & (beat_q[t] == 2'd0)) begin
        held_0[t] <= data_q[t];
      end
      if (valid_q[t] & (beat_q[t] == 2'd1)) begin
        held_1[t] <= data_q[t];
      end
      if (valid_q[t] & (beat_q[t] == 2'd2)) begin
        held_2[t] <= data_q[t];
      end
    end

    // The row is complete in the cycle after its fourth beat reaches the port
    // register, and stays so until both channel beats have left.
    always_ff @(posedge clk) begin
      if (rst) begin
        beat_q[t]   <= 2'd0;
        row_full[t] <= 1'b0;
      end else begin
        if (valid_q[t]) begin
          beat_q[t] <= beat_q[t] + 2'd1;
        end
        if (valid_q[t] & (beat_q[t] == 2'd3)) begin
          row_full[t] <= 1'b1;
        end else if (sent[t]) begin
          row_full[t] <= 1'b0;
        end
      end
    end

  end

  // ==========================================================================
  // Grants
  // ==========================================================================
  // A tile is granted again only when its previous row has left, which is
  // after its fourth beat. The grant reserves the row's write credits.
  logic [5:0] row_active;
  logic [5:0] eligible;
  logic       grant_any;
  logic [5:0] grant_pick;
  logic       grant;

  assign eligible = req_q & ~row_active;
  assign wr_want  = grant_any;
  assign grant    = grant_any & wr_ok;

  rr_arbiter #(
    .N (6)
  ) u_grant_rr (
    .clk     (clk),
    .rst     (rst),
    .request (eligible),
    .advance (grant),
    .any     (grant_any),
    .grant   (grant_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_grant <= 6'd0;
      row_active  <= 6'd0;
    end else begin
      drain_grant <= grant_pick & {6{grant}};
      row_active  <= (row_active | (grant_pick & {6{grant}})) & ~sent;
    end
  end

  // ==========================================================================
  // Send: request with channel beat 0, beat 1 in the next cycle
  // ==========================================================================
  // The sender picks a complete row one cycle ahead, so the wide select comes
  // from a register, and only while no read is waiting for the request slot.
  // Channel beat 0 is tile beats 0 and 1, beat 1 tile beats 2 and 3.
  logic       send_any;
  logic [5:0] send_pick;
  logic [5:0] send_tile;
  logic       send_first;
  logic       send_second;
  logic       pick_now;

  assign pick_now = ~send_first & send_any & send_ok;

  // Reads go first, but a full row that has waited DRAIN_WAIT cycles takes
  // the next request slot. Tensor reads at their pace would otherwise fill
  // every slot for hundreds of cycles at a block start, and the rows of the
  // next group's first block would wait on the interlock.
  logic [2:0] send_wait;

  always_ff @(posedge clk) begin
    if (rst | pick_now | ~send_any | send_first) begin
      send_wait <= 3'd0;
    end else if (send_wait != 3'(mttkrp_pkg::DRAIN_WAIT)) begin
      send_wait <= send_wait + 3'd1;
    end
  end

  assign send_urgent = send_any & ~send_first & (send_wait == 3'(mttkrp_pkg::DRAIN_WAIT));

  rr_arbiter #(
    .N (6)
  ) u_send_rr (
    .clk     (clk),
    .rst     (rst),
    .request (row_full & ~send_tile & ~sent),
    .advance (pick_now),
    .any     (send_any),
    .grant   (send_pick)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      send_tile   <= 6'd0;
      send_first  <= 1'b0;
      send_second <= 1'b0;
    end else begin
      send_first  <= pick_now;
      send_second <= send_first;
      if (pick_now) begin
        send_tile <= send_pick;
      end else if (send_second) begin
        send_tile <= 6'd0;
      end
    end
  end

  assign sent = send_tile & {6{send_second}};

  // ==========================================================================
  // Channel beats and write address
  // ==========================================================================
  logic [255:0]     beat_low;
  logic [255:0]     beat_high;
  logic [27:0]      row_base;
  logic [6:0]       row_index;
  logic [5:0][27:0] group_base;

  always_comb begin
    beat_low  = 256'd0;
    beat_high = 256'd0;
    row_base  = 28'd0;
    row_index = 7'd0;
    for (int t = 0; t < 6; t++) begin
      beat_low  = beat_low | ({held_1[t], held_0[t]} & {256{send_tile[t]}});
      beat_high = beat_high | ({data_q[t], held_2[t]} & {256{send_tile[t]}});
      row_base  = row_base | (group_base[t] & {28{send_tile[t]}});
      row_index = row_index | (row_q[t] & {7{send_tile[t]}});
    end
  end

  assign wr_req        = send_first;
  assign wr_addr       = row_base + {21'd0, row_index};
  assign wr_beat_valid = send_first | send_second;
  assign wr_beat_data  = send_second ? beat_high : beat_low;

  // Output row il of tile t in group g is at A_BASE + 768 g + 128 t + il
  always_ff @(posedge clk) begin
    for (int t = 0; t < 6; t++) begin
      if (start) begin
        group_base[t] <= a_base + 28'(128 * t);
      end else if (sent[t] & (row_q[t] == 7'd127)) begin
        group_base[t] <= group_base[t] + 28'd768;
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  logic [15:0] groups_left [6];
  logic [5:0]  tile_finished;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 6; t++) begin
      if (rst) begin
        groups_left[t] <= 16'd0;
      end else if (start) begin
        groups_left[t] <= tile_mask[t] ? num_groups : 16'd0;
      end else if (drain_done[t] & (groups_left[t] != 16'd0)) begin
        groups_left[t] <= groups_left[t] - 16'd1;
      end
    end
  end

  for (genvar t = 0; t < 6; t++) begin : g_finished
    assign tile_finished[t] = (groups_left[t] == 16'd0) & ~(tile_busy[t] & tile_mask[t]);
  end

  assign drain_complete = (&tile_finished) & (row_active == 6'd0) & (row_full == 6'd0) & ~send_first & ~send_second;

endmodule
