// Block with a long clock path behind an always-on gate

module skewed_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire enable;
  wire gated;
  wire c1;
  wire c2;
  wire c3;
  wire c4;
  wire c5;
  wire c6;
  wire qn;

  TIEHIx1_ASAP7_75t_R u_enable_tie (.H(enable));
  ICGx2_ASAP7_75t_R u_always_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
  BUFx2_ASAP7_75t_R u_clock_buffer1 (.A(gated), .Y(c1));
  BUFx2_ASAP7_75t_R u_clock_buffer2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R u_clock_buffer3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R u_clock_buffer4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R u_clock_buffer5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R u_clock_buffer6 (.A(c5), .Y(c6));
  DFFHQNx1_ASAP7_75t_R u_block_q (.CLK(c6), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_output (.A(qn), .Y(q));
endmodule
