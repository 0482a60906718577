// ============================================================================
// fetch_sched.sv : job walk, header, refill and tensor read requests
// ============================================================================
module fetch_sched
  import mttkrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [27:0]  tensor_base,
  input  logic [15:0]  num_groups,
  input  logic [15:0]  num_blocks,
  input  logic [5:0]   tile_mask,

  input  logic         beat_valid,
  input  logic         beat_index,
  input  logic [1:0]   beat_kind,
  // Only the low bits of each header word are defined fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [5:0]   block_done,
  input  logic         bc_last_sent,
  input  logic         drain_complete,

  input  logic [5:0]   half_credit,

  output logic         offer_valid,
  output logic [27:0]  offer_addr,
  output logic [6:0]   offer_tag,
  input  logic         offer_accept,

  output logic         job_done
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_FACTOR = 2'd1;
  localparam logic [1:0] KIND_TENSOR = 2'd2;

  localparam logic [1:0] HDR_EMPTY = 2'd0;
  localparam logic [1:0] HDR_WAIT  = 2'd1;
  localparam logic [1:0] HDR_FULL  = 2'd2;

  localparam logic [1:0] RF_IDLE  = 2'd0;
  localparam logic [1:0] RF_TOKEN = 2'd1;
  localparam logic [1:0] RF_RUN   = 2'd2;

  logic        running;
  logic        take_refill;
  logic        tensor_valid;
  logic [27:0] tensor_addr;
  logic [6:0]  tensor_tag;
  logic        other_valid;
  logic [27:0] other_addr;
  logic [6:0]  other_tag;
  logic        take_header;
  logic        take_tensor;

  // ==========================================================================
  // Header walk
  // ==========================================================================
  logic [1:0]  hdr_state;
  logic        hdr_more;
  logic [27:0] hdr_addr;
  logic [15:0] hdr_block;
  logic [15:0] hdr_group;
  logic        hdr_group_end;
  logic        hdr_free;
  logic        refill_taken;
  logic [5:0]  segment_taken;
  logic        refill_take;
  logic [5:0]  segment_take;
  logic        last_block;

  assign last_block = (hdr_block == num_blocks - 16'd1);
  assign hdr_free   = (hdr_state == HDR_FULL) & refill_taken & ((segment_taken | ~tile_mask) == 6'h3F);

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_state     <= HDR_EMPTY;
      hdr_more      <= 1'b0;
      refill_taken  <= 1'b0;
      segment_taken <= 6'd0;
    end else if (start) begin
      hdr_state     <= HDR_EMPTY;
      hdr_more      <= 1'b1;
      refill_taken  <= 1'b0;
      segment_taken <= 6'd0;
    end else begin
      if (take_header) begin
        hdr_state     <= HDR_WAIT;
        hdr_more      <= ~(last_block & (hdr_group == num_groups - 16'd1));
      end else if (beat_valid & (beat_kind == KIND_HEADER) & beat_index) begin
        hdr_state <= HDR_FULL;
      end else if (hdr_free) begin
        hdr_state <= HDR_EMPTY;
      end
      if (hdr_free) begin
        refill_taken  <= 1'b0;
        segment_taken <= 6'd0;
      end else begin
        if (refill_take) begin
          refill_taken <= 1'b1;
        end
        segment_taken <= segment_taken | segment_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hdr_addr  <= tensor_base;
      hdr_block <= 16'd0;
      hdr_group <= 16'd0;
    end else if (take_header) begin
      hdr_addr      <= hdr_addr + 28'd1;
      hdr_group_end <= last_block;
      if (last_block) begin
        hdr_block <= 16'd0;
        hdr_group <= hdr_group + 16'd1;
      end else begin
        hdr_block <= hdr_block + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Header landing register
  // ==========================================================================
  logic [27:0]       b_base;
  logic [6:0]        b_pairs;
  logic [27:0]       c_base;
  logic [6:0]        c_pairs;
  logic [5:0][27:0]  seg_base;
  logic [5:0][15:0]  seg_length;
  logic              hdr_beat;

  assign hdr_beat = beat_valid & (beat_kind == KIND_HEADER);

  // Beat 0 holds words 0 to 7, beat 1 words 8 to 15. Word 4+2t is the segment
  // address of tile t and word 5+2t its length in bursts.
  always_ff @(posedge clk) begin
    if (hdr_beat & ~beat_index) begin
      b_base        <= beat_data[27:0];
      b_pairs       <= beat_data[38:32];
      c_base        <= beat_data[91:64];
      c_pairs       <= beat_data[102:96];
      seg_base[0]   <= beat_data[155:128];
      seg_length[0] <= beat_data[175:160];
      seg_base[1]   <= beat_data[219:192];
      seg_length[1] <= beat_data[239:224];
    end
    if (hdr_beat & beat_index) begin
      seg_base[2]   <= beat_data[27:0];
      seg_length[2] <= beat_data[47:32];
      seg_base[3]   <= beat_data[91:64];
      seg_length[3] <= beat_data[111:96];
      seg_base[4]   <= beat_data[155:128];
      seg_length[4] <= beat_data[175:160];
      seg_base[5]   <= beat_data[219:192];
      seg_length[5] <= beat_data[239:224];
    end
  end

  // ==========================================================================
  // Refill tokens
  // ==========================================================================
  // Half h of the factor banks is rewritten for block s only after every
  // enabled tile has finished block s-2. Two tokens are free at the start of
  // a job, and one returns each time all enabled tiles report a block done.
  logic [5:0][2:0] done_ahead;
  logic [5:0]      done_seen;
  logic            all_done;
  logic [1:0]      tokens;
  logic            token_use;

  assign done_seen = {(done_ahead[5] != 3'd0), (done_ahead[4] != 3'd0), (done_ahead[3] != 3'd0),
                      (done_ahead[2] != 3'd0), (done_ahead[1] != 3'd0), (done_ahead[0] != 3'd0)};
  assign all_done  = ((done_seen | ~tile_mask) == 6'h3F);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      done_ahead <= '0;
      tokens     <= 2'd2;
    end else begin
      for (int t = 0; t < 6; t++) begin
        done_ahead[t] <= done_ahead[t] + {2'd0, block_done[t] & tile_mask[t]} - {2'd0, all_done & tile_mask[t]};
      end
      tokens <= tokens + {1'b0, all_done} - {1'b0, token_use};
    end
  end

  // ==========================================================================
  // Refill engine
  // ==========================================================================
  logic [1:0]  rf_state;
  logic [27:0] rf_c_addr;
  logic [27:0] rf_b_addr;
  logic [6:0]  rf_c_left;
  logic [6:0]  rf_b_left;
  logic        rf_turn_b;
  logic        rf_first;
  logic        rf_pick_b;
  logic        rf_last;
  logic [1:0]  rf_pace_c;
  logic [1:0]  rf_pace_b;
  logic        rf_ready_c;
  logic        rf_ready_b;
  logic        rf_ready;

  assign refill_take = (rf_state == RF_IDLE) & (hdr_state == HDR_FULL) & ~refill_taken & ~start;
  assign token_use   = (rf_state == RF_TOKEN) & (tokens != 2'd0);

  // C and B requests alternate, so that refill beats reach the two bank sets
  // in turn. Once one set is complete the other continues alone at one read
  // in REFILL_PACE cycles at the pins, which its bank queues can absorb.
  assign rf_ready_c = (rf_c_left != 7'd0) & (rf_pace_c == 2'd0);
  assign rf_ready_b = (rf_b_left != 7'd0) & (rf_pace_b == 2'd0);
  assign rf_ready   = rf_ready_c | rf_ready_b;
  assign rf_pick_b  = rf_ready_b & (~rf_ready_c | rf_turn_b);
  assign rf_last    = ((rf_c_left + rf_b_left) == 7'd1);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      rf_state <= RF_IDLE;
    end else begin
      case (rf_state)
        RF_IDLE: begin
          if (refill_take) begin
            rf_state <= RF_TOKEN;
          end
        end
        RF_TOKEN: begin
          if (token_use) begin
            rf_state <= RF_RUN;
          end
        end
        RF_RUN: begin
          if (take_refill & rf_last) begin
            rf_state <= RF_IDLE;
          end
        end
        default: begin
          rf_state <= RF_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (refill_take) begin
      rf_c_addr <= c_base;
      rf_b_addr <= b_base;
      rf_c_left <= c_pairs;
      rf_b_left <= b_pairs;
      rf_turn_b <= 1'b0;
      rf_first  <= 1'b1;
    end else if (take_refill) begin
      rf_turn_b <= ~rf_pick_b;
      rf_first  <= 1'b0;
      if (rf_pick_b) begin
        rf_b_addr <= rf_b_addr + 28'd1;
        rf_b_left <= rf_b_left - 7'd1;
      end else begin
        rf_c_addr <= rf_c_addr + 28'd1;
        rf_c_left <= rf_c_left - 7'd1;
      end
    end
  end

  // Pace timers, loaded when a read of the set is issued
  logic accept_factor;

  assign accept_factor = offer_accept & ~tensor_valid & (other_tag[6:5] == KIND_FACTOR);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      rf_pace_c <= 2'd0;
      rf_pace_b <= 2'd0;
    end else begin
      if (accept_factor & ~other_tag[3]) begin
        rf_pace_c <= 2'(REFILL_PACE - 2);
      end else if (rf_pace_c != 2'd0) begin
        rf_pace_c <= rf_pace_c - 2'd1;
      end
      if (accept_factor & other_tag[3]) begin
        rf_pace_b <= 2'(REFILL_PACE - 2);
      end else if (rf_pace_b != 2'd0) begin
        rf_pace_b <= rf_pace_b - 2'd1;
      end
    end
  end

  // A refill is in flight from its first request until its last beat has
  // reached the tile port registers. Two refills can overlap.
  logic [1:0] refills_in_flight;
  logic       refill_active;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      refills_in_flight <= 2'd0;
    end else begin
      refills_in_flight <= refills_in_flight + {1'b0, take_refill & rf_first} - {1'b0, bc_last_sent};
    end
  end

  assign refill_active = (refills_in_flight != 2'd0);

  // ==========================================================================
  // Tensor segment streams
  // ==========================================================================
  logic [5:0]       seg_active;
  logic [5:0][27:0] seg_addr;
  logic [5:0][15:0] seg_left;
  logic [5:0]       seg_group_end;
  logic [5:0]       reserve;
  logic [5:0]       eligible;
  logic             pick_any;
  logic [5:0]       pick_grant;
  logic [2:0]       pick;
  logic [27:0]      pick_addr;
  logic             pick_last;
  logic             pick_group_end;

  for (genvar t = 0; t < 6; t++) begin : g_seg

    logic       seg_last;
    logic       accept_tile;
    logic [3:0] pace;
    logic [1:0] half_credits;
    logic       half_open;
    logic [4:0] half_bursts;

    assign segment_take[t] = ~seg_active[t] & (hdr_state == HDR_FULL) & ~segment_taken[t] & tile_mask[t] & ~start;
    assign eligible[t]     = seg_active[t] & (half_open | (half_credits != 2'd0)) & (pace == 4'd0);
    assign reserve[t]      = take_tensor & pick_grant[t];
    assign seg_last        = (seg_left[t] == 16'd1);
    assign accept_tile     = offer_accept & tensor_valid & (tensor_tag[2:0] == 3'(t));

    // One read of a tile in TENSOR_PACE cycles at the pins. The timer starts
    // when the read is issued, and the offer register adds the last cycle.
    always_ff @(posedge clk) begin
      if (rst | start) begin
        pace <= 4'd0;
      end else if (accept_tile) begin
        pace <= 4'(TENSOR_PACE - 2);
      end else if (pace != 4'd0) begin
        pace <= pace - 4'd1;
      end
    end

    // CSF halves: a read takes the credit of the half it lands in when it is
    // chosen, so every word has its place in the tile before it is requested.
    // A half closes after 32 bursts or with the segment's last burst.
    always_ff @(posedge clk) begin
      if (rst) begin
        half_credits <= 2'd2;
        half_open    <= 1'b0;
        half_bursts  <= 5'd0;
      end else begin
        half_credits <= half_credits + {1'b0, half_credit[t]} - {1'b0, reserve[t] & ~half_open};
        if (reserve[t]) begin
          if (seg_last | (half_bursts == 5'd31)) begin
            half_open   <= 1'b0;
            half_bursts <= 5'd0;
          end else begin
            half_open   <= 1'b1;
            half_bursts <= half_bursts + 5'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst | start) begin
        seg_active[t] <= 1'b0;
      end else if (segment_take[t]) begin
        seg_active[t] <= 1'b1;
      end else if (reserve[t] & seg_last) begin
        seg_active[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (segment_take[t]) begin
        seg_addr[t]      <= seg_base[t];
        seg_left[t]      <= seg_length[t];
        seg_group_end[t] <= hdr_group_end;
      end else if (reserve[t]) begin
        seg_addr[t] <= seg_addr[t] + 28'd1;
        seg_left[t] <= seg_left[t] - 16'd1;
      end
    end

  end

  rr_arbiter #(
    .N (6)
  ) u_rr (
    .clk     (clk),
    .rst     (rst),
    .request (eligible),
    .advance (take_tensor),
    .any     (pick_any),
    .grant   (pick_grant)
  );

  always_comb begin
    pick           = 3'd0;
    pick_addr      = 28'd0;
    pick_last      = 1'b0;
    pick_group_end = 1'b0;
    for (int t = 0; t < 6; t++) begin
      pick           = pick | (3'(t) & {3{pick_grant[t]}});
      pick_addr      = pick_addr | (seg_addr[t] & {28{pick_grant[t]}});
      pick_last      = pick_last | (pick_grant[t] & (seg_left[t] == 16'd1));
      pick_group_end = pick_group_end | (pick_grant[t] & seg_group_end[t]);
    end
  end

  // ==========================================================================
  // Read request offer registers
  // ==========================================================================
  // One register for tensor reads and one for refill and header reads, each
  // loaded only while empty, so that a new request is chosen from registered
  // state and the channel's accept does not reach back into the schedulers.
  // A tensor read is offered first and passes a waiting refill or header read.
  // Tag: [6:5] kind, [4] last burst, [3] B bank set or group end, [2:0] tile
  logic        other_load;

  assign take_tensor = ~tensor_valid & pick_any;
  assign take_refill = ~other_valid & (rf_state == RF_RUN) & rf_ready;
  assign take_header = ~other_valid & ~take_refill & running & hdr_more & (hdr_state == HDR_EMPTY);
  assign other_load  = take_refill | take_header;

  always_ff @(posedge clk) begin
    if (take_tensor) begin
      tensor_addr <= pick_addr;
      tensor_tag  <= {KIND_TENSOR, pick_last, pick_group_end, pick};
    end
    if (take_refill) begin
      other_addr <= rf_pick_b ? rf_b_addr : rf_c_addr;
      other_tag  <= {KIND_FACTOR, rf_last, rf_pick_b, 3'd0};
    end else if (take_header) begin
      other_addr <= hdr_addr;
      other_tag  <= {KIND_HEADER, 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      tensor_valid <= 1'b0;
      other_valid  <= 1'b0;
    end else begin
      if (take_tensor) begin
        tensor_valid <= 1'b1;
      end else if (offer_accept & tensor_valid) begin
        tensor_valid <= 1'b0;
      end
      if (other_load) begin
        other_valid <= 1'b1;
      end else if (offer_accept & ~tensor_valid) begin
        other_valid <= 1'b0;
      end
    end
  end

  assign offer_valid = tensor_valid | other_valid;
  assign offer_addr  = tensor_valid ? tensor_addr : other_addr;
  assign offer_tag   = tensor_valid ? tensor_tag : other_tag;

  // ==========================================================================
  // Job end
  // ==========================================================================
  logic fetch_idle;

  assign fetch_idle = ~hdr_more & (hdr_state == HDR_EMPTY) & (rf_state == RF_IDLE) & (seg_active == 6'd0) & ~offer_valid & ~refill_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      running  <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= running & fetch_idle & drain_complete & ~job_done;
      if (start) begin
        running <= 1'b1;
      end else if (job_done) begin
        running <= 1'b0;
      end
    end
  end

endmodule
