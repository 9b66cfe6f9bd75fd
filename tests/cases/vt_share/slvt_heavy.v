// ---------------------------------------------------------------------------
// slvt_heavy.v    Netlist with four SLVT cells in ten
// ---------------------------------------------------------------------------

module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire q;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL g4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L g5 (.A(n4), .B(b), .Y(n5));
  OR2x2_ASAP7_75t_L g6 (.A(n5), .B(a), .Y(n6));
  INVx1_ASAP7_75t_L g7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R g8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(clk), .D(n8), .QN(q));
  INVx1_ASAP7_75t_L g9 (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
