// Top register feeding a block whose clock arrives late

module late_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_qn;

  DFFHQNx1_ASAP7_75t_R u_launch_q (.CLK(clk), .D(d), .QN(launch_qn));
  late_block u_block0 (.clk(clk), .d(launch_qn), .q(q));
endmodule
