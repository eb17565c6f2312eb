// SLVT share above the limit, 3 of 9 cells

module checks_slvt_share (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire q;

  INVx1_ASAP7_75t_R u_invert (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_R u_and (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_L u_or (.A(n4), .B(b), .Y(n5));
  BUFx2_ASAP7_75t_L u_repair (.A(n5), .Y(n6));
  BUFx4_ASAP7_75t_SL u_drive (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_SL u_register (.CLK(clk), .D(n7), .QN(q));
  INVx2_ASAP7_75t_SL u_output (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
