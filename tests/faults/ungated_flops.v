// ============================================================================
// ungated_flops.v : two levels, most flops on the free-running clock
// ============================================================================
// The leaf has four flops. One is clocked through a clock gate, one through
// a buffer and an inverter pair behind that gate, and two straight from the
// port. The top adds one ungated flop and instances the leaf twice, one copy
// behind a top-level gate, so 6 of 9 flops are gated.
module leaf (clk, d, q);
  input clk;
  input d;
  output [3:0] q;
  wire gclk;
  wire buffered;
  wire inverted;
  wire restored;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk), .D(d), .QN(q[0]));
  BUFx2_ASAP7_75t_R b0 (.A(gclk), .Y(buffered));
  INVx1_ASAP7_75t_R i0 (.A(buffered), .Y(inverted));
  INVx1_ASAP7_75t_R i1 (.A(inverted), .Y(restored));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(restored), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(d), .QN(q[3]));
endmodule

module ungated_top (clk, d, q);
  input clk;
  input d;
  output [8:0] q;
  wire top_gclk;

  ICGx1_ASAP7_75t_R top_gate (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(top_gclk));
  leaf u_free (.clk(clk), .d(d), .q(q[3:0]));
  leaf u_gated (.clk(top_gclk), .d(d), .q(q[7:4]));
  DFFHQNx1_ASAP7_75t_R r_top (.CLK(clk), .D(d), .QN(q[8]));
endmodule
