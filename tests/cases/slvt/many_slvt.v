// Pipeline slice with half of its cells in SLVT

module slice (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(q));
  INVx1_ASAP7_75t_R u_output (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
