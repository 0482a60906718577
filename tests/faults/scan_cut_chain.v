// ============================================================================
// scan_cut_chain.v : three short scan chains, two of them broken
// ============================================================================
// Chain 0 is whole. Chain 1 is cut after its first flop. Chain 2 is whole in
// structure, but its clock gate has its test enable tied low, so it never
// shifts.
module scan_fault (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire gclk0;
  wire gclk2;
  wire buffered;
  wire link0;
  wire link1;
  wire link2;
  wire link3;
  wire link4;
  wire link5;
  wire link6;
  wire dead;

  ICGx1_ASAP7_75t_R gate0 (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gclk0));
  ICGx1_ASAP7_75t_R gate2 (.CLK(core_clk), .ENA(1'b0), .SE(1'b0), .GCLK(gclk2));

  SDFHx1_ASAP7_75t_R chain0_a (.CLK(gclk0), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(link0));
  BUFx2_ASAP7_75t_SL hold0 (.A(link0), .Y(buffered));
  SDFHx1_ASAP7_75t_L chain0_b (.CLK(gclk0), .D(1'b0), .SE(scan_en), .SI(buffered), .QN(link1));
  SDFHx2_ASAP7_75t_SL chain0_c (.CLK(gclk0), .D(1'b0), .SE(scan_en), .SI(link1), .QN(link2));
  INVx1_ASAP7_75t_R out0 (.A(link2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_a (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(link3));
  SDFHx1_ASAP7_75t_R chain1_b (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(dead), .QN(scan_out[1]));
  TIELOx1_ASAP7_75t_R tie (.L(dead));

  SDFHx1_ASAP7_75t_R chain2_a (.CLK(gclk2), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(link4));
  SDFHx1_ASAP7_75t_R chain2_b (.CLK(gclk2), .D(1'b0), .SE(scan_en), .SI(link4), .QN(link5));
  SDFHx1_ASAP7_75t_R chain2_c (.CLK(gclk2), .D(1'b0), .SE(scan_en), .SI(link5), .QN(link6));
  BUFx2_ASAP7_75t_R out2 (.A(link6), .Y(scan_out[2]));
endmodule
