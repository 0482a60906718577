// ============================================================================
// mttkrp_cluster.sv : sparse MTTKRP cluster, six tiles and spine
// ============================================================================
module mttkrp_cluster (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  output logic         ch_req_valid,
  output logic         ch_req_write,
  output logic [27:0]  ch_req_addr,
  input  logic         ch_req_credit,
  input  logic         ch_rd_valid,
  input  logic [255:0] ch_rd_data,
  output logic         ch_rd_credit,
  output logic         ch_wr_valid,
  output logic [255:0] ch_wr_data,
  input  logic         ch_wr_credit,
  output logic         ch_link_up,

  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  // Chains 48 to 60 belong to the top and are connected in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [60:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [60:0]  scan_out
);

  // The tiles are hardened once and placed six times, so they take the lane
  // count from the package and the top passes no parameter down.
  localparam int LANES = mttkrp_pkg::LANES_DEFAULT;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic       core_gclk;
  logic [7:0] unit_reset;
  logic       ring_reset;
  logic [5:0] tile_rst_n;
  logic [5:0] tile_enable;
  logic       busy;
  logic       acc_go;
  logic [5:0] tile_mask;
  logic       land_busy;

  clk_rst u_clk_rst (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .busy        (busy),
    .access_go   (acc_go),
    .land_busy   (land_busy),
    .tile_mask   (tile_mask),
    .core_gclk   (core_gclk),
    .unit_reset  (unit_reset),
    .ring_reset  (ring_reset),
    .tile_rst_n  (tile_rst_n),
    .tile_enable (tile_enable)
  );

  // ==========================================================================
  // Register ring and register file
  // ==========================================================================
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic [31:0] perf_rdata;
  logic        perf_hit;
  logic        job_done;
  logic        link_up;
  logic [13:0] ch_errors;
  logic        start;
  logic [27:0] tensor_base;
  logic [27:0] a_base;
  logic [15:0] num_groups;
  logic [15:0] num_blocks;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_clk       (core_clk),
    .core_reset     (unit_reset[0]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .acc_go         (acc_go),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .acc_error      (acc_error)
  );

  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk         (core_gclk),
    .rst         (unit_reset[1]),
    .acc_go      (acc_go),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .acc_error   (acc_error),
    .perf_rdata  (perf_rdata),
    .perf_hit    (perf_hit),
    .job_done    (job_done),
    .link_up     (link_up),
    .ch_errors   (ch_errors),
    .start       (start),
    .busy        (busy),
    .tile_mask   (tile_mask),
    .tensor_base (tensor_base),
    .a_base      (a_base),
    .num_groups  (num_groups),
    .num_blocks  (num_blocks)
  );

  // ==========================================================================
  // Channel port
  // ==========================================================================
  logic         rd_offer_valid;
  logic [27:0]  rd_offer_addr;
  logic [6:0]   rd_offer_tag;
  logic         rd_accept;
  logic         wr_want;
  logic         wr_ok;
  logic         send_ok;
  logic         send_urgent;
  logic         wr_req;
  logic [27:0]  wr_addr;
  logic         wr_beat_valid;
  logic [255:0] wr_beat_data;
  logic         beat_valid;
  logic         beat_index;
  logic [6:0]   beat_tag;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         credit_error;
  logic         beat_credit_error;
  logic [5:0]   stream_error;
  logic [5:0]   stream_pop;

  assign link_up   = ch_link_up;
  assign ch_errors = {stream_error, 5'd0, beat_credit_error, credit_error, beat_error};

  ch_if u_ch_if (
    .clk            (core_gclk),
    .aon_clk        (core_clk),
    .rst            (unit_reset[2]),
    .start          (start),
    .ch_req_valid   (ch_req_valid),
    .ch_req_write   (ch_req_write),
    .ch_req_addr    (ch_req_addr),
    .ch_req_credit  (ch_req_credit),
    .ch_rd_valid    (ch_rd_valid),
    .ch_rd_data     (ch_rd_data),
    .ch_rd_credit   (ch_rd_credit),
    .ch_wr_valid    (ch_wr_valid),
    .ch_wr_data     (ch_wr_data),
    .ch_wr_credit   (ch_wr_credit),
    .ch_link_up     (ch_link_up),
    .rd_offer_valid (rd_offer_valid),
    .rd_offer_addr  (rd_offer_addr),
    .rd_offer_tag   (rd_offer_tag),
    .rd_accept      (rd_accept),
    .wr_want        (wr_want),
    .wr_ok          (wr_ok),
    .send_ok        (send_ok),
    .send_urgent    (send_urgent),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_beat_valid  (wr_beat_valid),
    .wr_beat_data   (wr_beat_data),
    .stream_pop     (stream_pop),
    .land_busy      (land_busy),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .beat_error     (beat_error),
    .credit_error   (credit_error),
    .beat_credit_error (beat_credit_error)
  );

  // ==========================================================================
  // Fetch scheduling
  // ==========================================================================
  logic [5:0] block_done;
  logic [5:0] drain_done;
  logic [5:0] tile_busy;
  logic       bc_last_sent;
  logic       drain_complete;
  logic [5:0] half_credit;

  fetch_sched u_fetch_sched (
    .clk            (core_gclk),
    .rst            (unit_reset[3]),
    .start          (start),
    .tensor_base    (tensor_base),
    .num_groups     (num_groups),
    .num_blocks     (num_blocks),
    .tile_mask      (tile_mask),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_kind      (beat_tag[6:5]),
    .beat_data      (beat_data),
    .block_done     (block_done),
    .bc_last_sent   (bc_last_sent),
    .drain_complete (drain_complete),
    .half_credit    (half_credit),
    .offer_valid    (rd_offer_valid),
    .offer_addr     (rd_offer_addr),
    .offer_tag      (rd_offer_tag),
    .offer_accept   (rd_accept),
    .job_done       (job_done)
  );

  // ==========================================================================
  // Factor broadcast and tensor streams
  // ==========================================================================
  logic [5:0]        bc_valid;
  logic [5:0]        bc_sel;
  logic [5:0][7:0]   bc_addr;
  logic [5:0][255:0] bc_data;
  logic [5:0]        bc_last;
  logic [2:0]        row_tensor_valid;
  logic [2:0]        row_odd;
  logic [2:0]        row_last;
  logic [2:0]        row_group_end;
  logic [2:0][255:0] row_data;
  logic [5:0]        csf_valid;
  logic [5:0][63:0]  csf_data;
  logic [5:0]        csf_last;
  logic [5:0]        csf_group_end;
  logic [5:0]        csf_credit;

  bcast u_bcast (
    .clk           (core_gclk),
    .rst           (unit_reset[4]),
    .start         (start),
    .tile_en       (tile_mask),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_tag      (beat_tag),
    .beat_data     (beat_data),
    .bc_valid      (bc_valid),
    .bc_sel        (bc_sel),
    .bc_addr       (bc_addr),
    .bc_data       (bc_data),
    .bc_last       (bc_last),
    .bc_last_sent  (bc_last_sent),
    .row_tensor_valid (row_tensor_valid),
    .row_odd          (row_odd),
    .row_last         (row_last),
    .row_group_end    (row_group_end),
    .row_data         (row_data)
  );

  csf_stream u_csf_stream (
    .clk           (core_gclk),
    .rst           (unit_reset[5]),
    .start         (start),
    .row_tensor_valid (row_tensor_valid),
    .row_odd          (row_odd),
    .row_last         (row_last),
    .row_group_end    (row_group_end),
    .row_data         (row_data),
    .csf_credit    (csf_credit),
    .half_credit   (half_credit),
    .csf_valid     (csf_valid),
    .csf_data      (csf_data),
    .csf_last      (csf_last),
    .csf_group_end (csf_group_end),
    .stream_pop    (stream_pop),
    .stream_error  (stream_error)
  );

  // ==========================================================================
  // Output row drain
  // ==========================================================================
  logic [5:0]        drain_req;
  logic [5:0]        drain_grant;
  logic [5:0]        drain_valid;
  logic [5:0][127:0] drain_data;
  logic [5:0][6:0]   drain_row;

  drain_arb u_drain_arb (
    .clk            (core_gclk),
    .rst            (unit_reset[6]),
    .start          (start),
    .tile_mask      (tile_mask),
    .a_base         (a_base),
    .num_groups     (num_groups),
    .drain_req      (drain_req),
    .drain_grant    (drain_grant),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_row      (drain_row),
    .drain_done     (drain_done),
    .tile_busy      (tile_busy),
    .wr_want        (wr_want),
    .wr_ok          (wr_ok),
    .send_ok        (send_ok),
    .send_urgent    (send_urgent),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_beat_valid  (wr_beat_valid),
    .wr_beat_data   (wr_beat_data),
    .drain_complete (drain_complete)
  );

  // ==========================================================================
  // Status and counters
  // ==========================================================================
  logic [5:0] sts_retire;
  logic [5:0] sts_block_done;
  logic [5:0] sts_drain_done;
  logic [5:0] sts_bank_stall;
  logic [5:0] sts_drain_hold;
  logic [5:0] sts_busy;

  perf_cnt #(
    .LANES (LANES)
  ) u_perf_cnt (
    .clk            (core_gclk),
    .rst            (unit_reset[7]),
    .start          (start),
    .busy           (busy),
    .read_beat      (beat_valid),
    .sts_retire     (sts_retire),
    .sts_block_done (sts_block_done),
    .sts_drain_done (sts_drain_done),
    .sts_bank_stall (sts_bank_stall),
    .sts_drain_hold (sts_drain_hold),
    .sts_busy       (sts_busy),
    .block_done     (block_done),
    .drain_done     (drain_done),
    .tile_busy      (tile_busy),
    .rd_addr        (acc_addr),
    .rd_data        (perf_rdata),
    .rd_hit         (perf_hit)
  );

  // ==========================================================================
  // Tiles (even tiles west, odd tiles east; rows north to south)
  // ==========================================================================
  // Scan chains are stitched in layout, so the tiles' scan outputs are left
  // open here and the cluster scan outputs are tied low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][7:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 61'd0;

  mttkrp_tile u_tile_0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[0]),
    .cfg_enable     (tile_enable[0]),
    .bc_valid       (bc_valid[0]),
    .bc_sel         (bc_sel[0]),
    .bc_addr        (bc_addr[0]),
    .bc_data        (bc_data[0]),
    .bc_last        (bc_last[0]),
    .csf_valid      (csf_valid[0]),
    .csf_data       (csf_data[0]),
    .csf_last       (csf_last[0]),
    .csf_group_end  (csf_group_end[0]),
    .csf_credit     (csf_credit[0]),
    .drain_req      (drain_req[0]),
    .drain_grant    (drain_grant[0]),
    .drain_valid    (drain_valid[0]),
    .drain_data     (drain_data[0]),
    .drain_row      (drain_row[0]),
    .sts_retire     (sts_retire[0]),
    .sts_block_done (sts_block_done[0]),
    .sts_drain_done (sts_drain_done[0]),
    .sts_bank_stall (sts_bank_stall[0]),
    .sts_drain_hold (sts_drain_hold[0]),
    .sts_busy       (sts_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (tile_scan_out[0])
  );

  mttkrp_tile u_tile_1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[1]),
    .cfg_enable     (tile_enable[1]),
    .bc_valid       (bc_valid[1]),
    .bc_sel         (bc_sel[1]),
    .bc_addr        (bc_addr[1]),
    .bc_data        (bc_data[1]),
    .bc_last        (bc_last[1]),
    .csf_valid      (csf_valid[1]),
    .csf_data       (csf_data[1]),
    .csf_last       (csf_last[1]),
    .csf_group_end  (csf_group_end[1]),
    .csf_credit     (csf_credit[1]),
    .drain_req      (drain_req[1]),
    .drain_grant    (drain_grant[1]),
    .drain_valid    (drain_valid[1]),
    .drain_data     (drain_data[1]),
    .drain_row      (drain_row[1]),
    .sts_retire     (sts_retire[1]),
    .sts_block_done (sts_block_done[1]),
    .sts_drain_done (sts_drain_done[1]),
    .sts_bank_stall (sts_bank_stall[1]),
    .sts_drain_hold (sts_drain_hold[1]),
    .sts_busy       (sts_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (tile_scan_out[1])
  );

  mttkrp_tile u_tile_2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[2]),
    .cfg_enable     (tile_enable[2]),
    .bc_valid       (bc_valid[2]),
    .bc_sel         (bc_sel[2]),
    .bc_addr        (bc_addr[2]),
    .bc_data        (bc_data[2]),
    .bc_last        (bc_last[2]),
    .csf_valid      (csf_valid[2]),
    .csf_data       (csf_data[2]),
    .csf_last       (csf_last[2]),
    .csf_group_end  (csf_group_end[2]),
    .csf_credit     (csf_credit[2]),
    .drain_req      (drain_req[2]),
    .drain_grant    (drain_grant[2]),
    .drain_valid    (drain_valid[2]),
    .drain_data     (drain_data[2]),
    .drain_row      (drain_row[2]),
    .sts_retire     (sts_retire[2]),
    .sts_block_done (sts_block_done[2]),
    .sts_drain_done (sts_drain_done[2]),
    .sts_bank_stall (sts_bank_stall[2]),
    .sts_drain_hold (sts_drain_hold[2]),
    .sts_busy       (sts_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (tile_scan_out[2])
  );

  mttkrp_tile u_tile_3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[3]),
    .cfg_enable     (tile_enable[3]),
    .bc_valid       (bc_valid[3]),
    .bc_sel         (bc_sel[3]),
    .bc_addr        (bc_addr[3]),
    .bc_data        (bc_data[3]),
    .bc_last        (bc_last[3]),
    .csf_valid      (csf_valid[3]),
    .csf_data       (csf_data[3]),
    .csf_last       (csf_last[3]),
    .csf_group_end  (csf_group_end[3]),
    .csf_credit     (csf_credit[3]),
    .drain_req      (drain_req[3]),
    .drain_grant    (drain_grant[3]),
    .drain_valid    (drain_valid[3]),
    .drain_data     (drain_data[3]),
    .drain_row      (drain_row[3]),
    .sts_retire     (sts_retire[3]),
    .sts_block_done (sts_block_done[3]),
    .sts_drain_done (sts_drain_done[3]),
    .sts_bank_stall (sts_bank_stall[3]),
    .sts_drain_hold (sts_drain_hold[3]),
    .sts_busy       (sts_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (tile_scan_out[3])
  );

  mttkrp_tile u_tile_4 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[4]),
    .cfg_enable     (tile_enable[4]),
    .bc_valid       (bc_valid[4]),
    .bc_sel         (bc_sel[4]),
    .bc_addr        (bc_addr[4]),
    .bc_data        (bc_data[4]),
    .bc_last        (bc_last[4]),
    .csf_valid      (csf_valid[4]),
    .csf_data       (csf_data[4]),
    .csf_last       (csf_last[4]),
    .csf_group_end  (csf_group_end[4]),
    .csf_credit     (csf_credit[4]),
    .drain_req      (drain_req[4]),
    .drain_grant    (drain_grant[4]),
    .drain_valid    (drain_valid[4]),
    .drain_data     (drain_data[4]),
    .drain_row      (drain_row[4]),
    .sts_retire     (sts_retire[4]),
    .sts_block_done (sts_block_done[4]),
    .sts_drain_done (sts_drain_done[4]),
    .sts_bank_stall (sts_bank_stall[4]),
    .sts_drain_hold (sts_drain_hold[4]),
    .sts_busy       (sts_busy[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (tile_scan_out[4])
  );

  mttkrp_tile u_tile_5 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[5]),
    .cfg_enable     (tile_enable[5]),
    .bc_valid       (bc_valid[5]),
    .bc_sel         (bc_sel[5]),
    .bc_addr        (bc_addr[5]),
    .bc_data        (bc_data[5]),
    .bc_last        (bc_last[5]),
    .csf_valid      (csf_valid[5]),
    .csf_data       (csf_data[5]),
    .csf_last       (csf_last[5]),
    .csf_group_end  (csf_group_end[5]),
    .csf_credit     (csf_credit[5]),
    .drain_req      (drain_req[5]),
    .drain_grant    (drain_grant[5]),
    .drain_valid    (drain_valid[5]),
    .drain_data     (drain_data[5]),
    .drain_row      (drain_row[5]),
    .sts_retire     (sts_retire[5]),
    .sts_block_done (sts_block_done[5]),
    .sts_drain_done (sts_drain_done[5]),
    .sts_bank_stall (sts_bank_stall[5]),
    .sts_drain_hold (sts_drain_hold[5]),
    .sts_busy       (sts_busy[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:40]),
    .scan_out       (tile_scan_out[5])
  );

endmodule
