// ============================================================================
// reset_x_tile.v : tile stand-in whose busy flop has no reset
// ============================================================================
// Every output is tied low except sts_busy, which comes from a flop that
// loads itself and so never leaves X in a four-state simulation.
module mttkrp_tile (core_clk, core_rst_n, cfg_enable, bc_valid, bc_sel, bc_addr, bc_data, bc_last,
    csf_valid, csf_data, csf_last, csf_group_end, csf_credit, drain_req, drain_grant, drain_valid,
    drain_data, drain_row, sts_retire, sts_block_done, sts_drain_done, sts_bank_stall, sts_busy,
    scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input cfg_enable;
  input bc_valid;
  input bc_sel;
  input [7:0] bc_addr;
  input [255:0] bc_data;
  input bc_last;
  input csf_valid;
  input [63:0] csf_data;
  input csf_last;
  input csf_group_end;
  output csf_credit;
  output drain_req;
  input drain_grant;
  output drain_valid;
  output [127:0] drain_data;
  output [6:0] drain_row;
  output sts_retire;
  output sts_block_done;
  output sts_drain_done;
  output sts_bank_stall;
  output sts_busy;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire busy_n;

  assign csf_credit = 1'b0;
  assign drain_req = 1'b0;
  assign drain_valid = 1'b0;
  assign drain_data = 128'b0;
  assign drain_row = 7'b0;
  assign sts_retire = 1'b0;
  assign sts_block_done = 1'b0;
  assign sts_drain_done = 1'b0;
  assign sts_bank_stall = 1'b0;
  assign scan_out = 8'b0;

  DFFHQNx1_ASAP7_75t_R busy_reg (.CLK(core_clk), .D(busy_n), .QN(busy_n));
  INVx1_ASAP7_75t_R busy_out (.A(busy_n), .Y(sts_busy));
endmodule
