// ============================================================================
// regs.sv : cluster register file, job start and status
// ============================================================================
module regs
  import mttkrp_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        acc_go,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_error,

  input  logic [31:0] perf_rdata,
  input  logic        perf_hit,
  input  logic        job_done,
  input  logic        link_up,
  input  logic [13:0] ch_errors,

  output logic        start,
  output logic        busy,
  output logic [5:0]  tile_mask,
  output logic [27:0] tensor_base,
  output logic [27:0] a_base,
  output logic [15:0] num_groups,
  output logic [15:0] num_blocks
);

  localparam logic [31:0] ID_VALUE = id_value(8'(LANES));

  logic        done;
  logic [31:0] scratch;

  // ==========================================================================
  // Write decode
  // ==========================================================================
  logic config_addr;
  logic write_ok;
  logic start_bad;
  logic start_ok;

  assign config_addr = (acc_addr >= REG_CTRL) & (acc_addr <= REG_NUM_BLOCKS) & (acc_addr != REG_STATUS);

  // A start needs a tile mask and a job of at least one group and one block
  assign start_bad = acc_wdata[0] & ((acc_wdata[13:8] == 6'd0) | (num_groups == 16'd0) | (num_blocks == 16'd0));
  assign write_ok  = (config_addr & ~busy & ~((acc_addr == REG_CTRL) & start_bad)) | (acc_addr == REG_SCRATCH);
  assign start_ok  = acc_go & acc_write & write_ok & (acc_addr == REG_CTRL) & acc_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_mask   <= 6'd0;
      tensor_base <= 28'd0;
      a_base      <= 28'd0;
      num_groups  <= 16'd0;
      num_blocks  <= 16'd0;
      scratch     <= 32'd0;
    end else if (acc_go & acc_write & write_ok) begin
      case (acc_addr)
        REG_CTRL:        tile_mask   <= acc_wdata[13:8];
        REG_TENSOR_BASE: tensor_base <= acc_wdata[27:0];
        REG_A_BASE:      a_base      <= acc_wdata[27:0];
        REG_NUM_GROUPS:  num_groups  <= acc_wdata[15:0];
        REG_NUM_BLOCKS:  num_blocks  <= acc_wdata[15:0];
        REG_SCRATCH:     scratch     <= acc_wdata;
        default:         ;
      endcase
    end
  end

  // ==========================================================================
  // Job state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else begin
      start <= start_ok;
      if (start_ok) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (job_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data and error
  // ==========================================================================
  always_comb begin
    acc_rdata = 32'd0;
    acc_error = 1'b0;
    if (acc_write) begin
      acc_error = ~write_ok;
      acc_rdata = acc_wdata;
    end else begin
      case (acc_addr)
        REG_ID:          acc_rdata = ID_VALUE;
        REG_CTRL:        acc_rdata = {18'd0, tile_mask, 8'd0};
        REG_STATUS:      acc_rdata = {28'd0, ch_errors != 14'd0, link_up, done, busy};
        REG_CH_ERRORS:   acc_rdata = {18'd0, ch_errors};
        REG_TENSOR_BASE: acc_rdata = {4'd0, tensor_base};
        REG_A_BASE:      acc_rdata = {4'd0, a_base};
        REG_NUM_GROUPS:  acc_rdata = {16'd0, num_groups};
        REG_NUM_BLOCKS:  acc_rdata = {16'd0, num_blocks};
        REG_SCRATCH:     acc_rdata = scratch;
        default: begin
          acc_rdata = perf_rdata;
          acc_error = ~perf_hit;
        end
      endcase
    end
  end

endmodule
