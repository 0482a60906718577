// ============================================================================
// spare_named_flops.v : ungated flops under the spare prefix
// ============================================================================
// Three ungated flops carry the spare prefix but drive the outputs, so they
// count as design flops, and 1 of 4 is gated. The one real spare, with its
// inputs tied and its output open, is left out.
module spare_named_top (clk, d, q);
  input clk;
  input d;
  output [3:0] q;
  wire gclk;
  wire low;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(gclk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R spare_00_DFFHQNx1_0 (.CLK(clk), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R spare_00_DFFHQNx1_1 (.CLK(clk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R spare_01_DFFHQNx1_0 (.CLK(clk), .D(d), .QN(q[3]));
  TIELOx1_ASAP7_75t_R spare_02_TIELOx1_0 (.L(low));
  SDFHx1_ASAP7_75t_R spare_02_SDFHx1_0 (.CLK(low), .D(low), .SE(low), .SI(low), .QN());
endmodule
