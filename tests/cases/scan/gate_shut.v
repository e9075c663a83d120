// Two short chains behind a clock gate that test mode leaves shut

module chain_slice (clk, test_mode, scan_en, enable, d, scan_in, scan_out, q);
  input clk;
  input test_mode;
  input scan_en;
  input enable;
  input [5:0] d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output [5:0] q;
  wire gated_clk;
  wire hold_net;
  wire inverted_net;

  ICGx2_ASAP7_75t_R u_root_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_a0 (.CLK(gated_clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R u_a1 (.CLK(gated_clk), .D(d[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R u_a2 (.CLK(gated_clk), .D(d[2]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  BUFx2_ASAP7_75t_R u_scan_out0 (.A(q[2]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_b0 (.CLK(gated_clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  HB1xp67_ASAP7_75t_R u_hold (.A(q[3]), .Y(hold_net));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(gated_clk), .D(d[4]), .SE(scan_en), .SI(hold_net), .QN(q[4]));
  INVx1_ASAP7_75t_R u_invert (.A(q[4]), .Y(inverted_net));
  SDFHx1_ASAP7_75t_R u_b2 (.CLK(gated_clk), .D(d[5]), .SE(scan_en), .SI(inverted_net), .QN(q[5]));
  assign scan_out[1] = q[5];
endmodule
