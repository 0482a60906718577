// ============================================================================
// sram_256x64.sv : 256x64 single-port SRAM, clock gated by enable
// ============================================================================
module sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic mem_clk;

  // The macro charges read energy on every edge, so it sees only enabled edges
  clock_gate u_cg (
    .clk     (clk),
    .enable  (ce),
    .test_en (test_en),
    .gclk    (mem_clk)
  );

  fakeram_256x64 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
