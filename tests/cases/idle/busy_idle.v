// Register slice whose data keeps toggling when idle

module busy_idle (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire q1n;

  INVx1_ASAP7_75t_R u_input (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_first_q (.CLK(clk), .D(n1), .QN(q1n));
  INVx1_ASAP7_75t_R u_middle (.A(q1n), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_second_q (.CLK(clk), .D(n2), .QN(q));
endmodule
