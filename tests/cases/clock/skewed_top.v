// Top whose block registers sit far behind its own

module skewed_top (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire root_clk;
  wire spine_qn;

  BUFx4_ASAP7_75t_R u_clock_root (.A(clk), .Y(root_clk));
  DFFHQNx1_ASAP7_75t_R u_spine_q (.CLK(root_clk), .D(d[0]), .QN(spine_qn));
  skewed_block u_block0 (.clk(root_clk), .d(spine_qn), .q(q[0]));
  skewed_block u_block1 (.clk(root_clk), .d(d[1]), .q(q[1]));
endmodule
