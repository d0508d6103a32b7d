// Three of six logic cells in SLVT, over the 28% limit. The tap cell is not counted.
module slvt_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  INVx1_ASAP7_75t_SL u_inv_a (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_inv_b (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_L u_nor (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL u_out (.A(n5), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
