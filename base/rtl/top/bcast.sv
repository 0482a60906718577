// ============================================================================
// bcast.sv : read beat spine and factor broadcast to the tiles
// ============================================================================
module bcast (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [5:0]        tile_en,

  input  logic              beat_valid,
  input  logic              beat_index,
  input  logic [6:0]        beat_tag,
  input  logic [255:0]      beat_data,

  output logic [5:0]        bc_valid,
  output logic [5:0]        bc_sel,
  output logic [5:0][7:0]   bc_addr,
  output logic [5:0][255:0] bc_data,
  output logic [5:0]        bc_last,
  output logic              bc_last_sent,

  output logic [2:0]        row_tensor_valid,
  output logic [2:0]        row_odd,
  output logic [2:0]        row_last,
  output logic [2:0]        row_group_end,
  output logic [2:0][255:0] row_data
);

  localparam logic [1:0] KIND_FACTOR = 2'd1;
  localparam logic [1:0] KIND_TENSOR = 2'd2;

  // ==========================================================================
  // Bank row counters
  // ==========================================================================
  // Tag: [6:5] kind, [4] last burst, [3] B bank set or group end, [2:0] tile.
  // Refill beats return in request order, C and B rows each in ascending
  // order from local row 0, so the bank address is counted here rather than
  // carried in the tag. The half flips after the last beat of every refill.
  logic       factor_beat;
  logic       factor_last;
  logic       half;
  logic [6:0] c_row;
  logic [6:0] b_row;

  assign factor_beat = beat_valid & (beat_tag[6:5] == KIND_FACTOR);
  assign factor_last = factor_beat & beat_tag[4] & beat_index;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      half  <= 1'b0;
      c_row <= 7'd0;
      b_row <= 7'd0;
    end else if (factor_last) begin
      half  <= ~half;
      c_row <= 7'd0;
      b_row <= 7'd0;
    end else if (factor_beat) begin
      if (beat_tag[3]) begin
        b_row <= b_row + 7'd1;
      end else begin
        c_row <= c_row + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Foot of the spine
  // ==========================================================================
  logic         foot_factor;
  logic         foot_tensor;
  logic         foot_load;
  logic         foot_flag;
  logic [7:0]   foot_addr;
  logic         foot_last;
  logic [2:0]   foot_tile;
  logic [255:0] foot_data;

  assign foot_load = beat_valid & ((beat_tag[6:5] == KIND_FACTOR) | (beat_tag[6:5] == KIND_TENSOR));

  always_ff @(posedge clk) begin
    if (rst) begin
      foot_factor <= 1'b0;
      foot_tensor <= 1'b0;
    end else begin
      foot_factor <= factor_beat;
      foot_tensor <= beat_valid & (beat_tag[6:5] == KIND_TENSOR);
    end
  end

  always_ff @(posedge clk) begin
    if (foot_load) begin
      foot_flag <= beat_tag[3];
      foot_addr <= {half, beat_tag[3] ? b_row : c_row};
      foot_last <= beat_tag[4] & beat_index;
      foot_tile <= beat_tag[2:0];
      foot_data <= beat_data;
    end
  end

  // ==========================================================================
  // Tile row stages (0 north, 1 middle, 2 south)
  // ==========================================================================
  // A row stage loads a refill beat when either of its tiles is enabled, and
  // a tensor beat only for its own tiles.
  logic [2:0]       row_factor;
  logic [2:0]       row_load;
  logic [2:0]       row_flag;
  logic [2:0][7:0]  row_addr;

  for (genvar r = 0; r < 3; r++) begin : g_row

    assign row_load[r] = (foot_factor & (tile_en[2*r] | tile_en[2*r+1])) | (foot_tensor & (foot_tile[2:1] == 2'(r)));

    always_ff @(posedge clk) begin
      if (rst) begin
        row_factor[r]       <= 1'b0;
        row_tensor_valid[r] <= 1'b0;
      end else begin
        row_factor[r]       <= row_load[r] & foot_factor;
        row_tensor_valid[r] <= row_load[r] & foot_tensor;
      end
    end

    always_ff @(posedge clk) begin
      if (row_load[r]) begin
        row_odd[r]  <= foot_tile[0];
        row_flag[r] <= foot_flag;
        row_addr[r] <= foot_addr;
        row_last[r] <= foot_last;
        row_data[r] <= foot_data;
      end
    end

  end

  assign row_group_end = row_flag;

  // ==========================================================================
  // Tile port registers
  // ==========================================================================
  logic [5:0] bc_load;

  for (genvar t = 0; t < 6; t++) begin : g_tile

    assign bc_load[t] = row_factor[t/2] & tile_en[t];

    always_ff @(posedge clk) begin
      if (rst) begin
        bc_valid[t] <= 1'b0;
        bc_last[t]  <= 1'b0;
      end else begin
        bc_valid[t] <= bc_load[t];
        bc_last[t]  <= bc_load[t] & row_last[t/2];
      end
    end

    always_ff @(posedge clk) begin
      if (bc_load[t]) begin
        bc_sel[t]  <= row_flag[t/2];
        bc_addr[t] <= row_addr[t/2];
        bc_data[t] <= row_data[t/2];
      end
    end

  end

  assign bc_last_sent = |bc_last;

endmodule
