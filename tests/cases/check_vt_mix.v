// Block with four SLVT cells in ten, for the Vt mix check
module check_vt_mix (
  input  wire a,
  input  wire b,
  input  wire clk,
  output wire y
);

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  NAND2x1_ASAP7_75t_SL u_1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_2 (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_SL u_3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u_4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u_7 (.A(n6), .Y(n7));
  AND2x2_ASAP7_75t_R u_8 (.A(n7), .B(b), .Y(n8));
  INVx1_ASAP7_75t_L u_9 (.A(n8), .Y(n9));
  DFFHQNx1_ASAP7_75t_R u_10 (.CLK(clk), .D(n9), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();

endmodule
