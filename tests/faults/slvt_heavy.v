// ============================================================================
// slvt_heavy.v : small netlist with two SLVT cells in four
// ============================================================================
module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R g3 (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  fakeram_256x64 ram (.clk(clk), .ce_in(a), .we_in(b));
endmodule
