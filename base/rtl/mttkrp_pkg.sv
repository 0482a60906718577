// ============================================================================
// mttkrp_pkg.sv : shared constants, record codes, register map
// ============================================================================
package mttkrp_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================
  localparam int LANES_DEFAULT = 4;
  localparam int TILES         = 6;
  localparam int TILE_ROWS     = 128;

  // ==========================================================================
  // Channel
  // ==========================================================================
  localparam int TAG_ENTRIES     = 128;
  localparam int REQ_CREDITS_MAX = 128;
  localparam int TENSOR_PACE     = 12;
  localparam int REFILL_PACE     = 4;
  localparam int DRAIN_WAIT      = 4;
  localparam int LAND_BEATS      = 16;
  localparam int STREAM_BEATS    = 4;

  // Extra cycles that ch_link_up stays low after the reset stretch, so that
  // the shortest core reset keeps the link down for 258 cycles
  localparam int LINK_WAIT       = 192;

  // ==========================================================================
  // CSF record types (bits 31:30 of a record)
  // ==========================================================================
  localparam logic [1:0] REC_PAD     = 2'b00;
  localparam logic [1:0] REC_SLICE   = 2'b01;
  localparam logic [1:0] REC_FIBER   = 2'b10;
  localparam logic [1:0] REC_NONZERO = 2'b11;

  // ==========================================================================
  // Arithmetic constants
  // ==========================================================================
  // Adding -0 returns the other operand unchanged, including -0 itself
  localparam logic [31:0] FP32_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP32_NAN      = 32'h7FC0_0000;

  // ==========================================================================
  // Register map (32-bit word addresses)
  // ==========================================================================
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_TENSOR_BASE  = 8'h03;
  localparam logic [7:0] REG_A_BASE       = 8'h04;
  localparam logic [7:0] REG_NUM_GROUPS   = 8'h05;
  localparam logic [7:0] REG_NUM_BLOCKS   = 8'h06;
  localparam logic [7:0] REG_SCRATCH      = 8'h07;
  localparam logic [7:0] REG_TILE_BASE    = 8'h10;
  localparam logic [7:0] REG_TILE_STRIDE  = 8'h04;
  localparam logic [7:0] REG_READ_BEATS   = 8'h28;
  localparam logic [7:0] REG_JOB_CYCLES   = 8'h29;
  localparam logic [7:0] REG_CH_ERRORS    = 8'h2A;
  localparam logic [7:0] REG_TILE_HOLDS   = 8'h2B;

  // Offsets inside one tile's group of counters
  localparam logic [1:0] TILE_RETIRED     = 2'd0;
  localparam logic [1:0] TILE_CYCLES      = 2'd1;
  localparam logic [1:0] TILE_STALLS      = 2'd2;
  localparam logic [1:0] TILE_NZ          = 2'd3;

  localparam logic [15:0] ID_MAGIC        = 16'h4D54;
  localparam logic [7:0]  ID_VERSION      = 8'd1;

  function automatic logic [31:0] id_value(input logic [7:0] lanes);
    id_value = {ID_MAGIC, lanes, ID_VERSION};
  endfunction

endpackage
