// ============================================================================
// sram_256x128.sv : 256x128 single-port SRAM, clock gated by enable
// ============================================================================
module sram_256x128 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic mem_clk;

  // The macro charges read energy on every edge, so it sees only enabled edges
  clock_gate u_cg (
    .clk     (clk),
    .enable  (ce),
    .test_en (test_en),
    .gclk    (mem_clk)
  );

  fakeram_256x128 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
