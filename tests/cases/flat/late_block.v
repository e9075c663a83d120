// Block input register behind a slow clock path

module late_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire c1;
  wire c2;
  wire c3;
  wire c4;
  wire c5;
  wire c6;
  wire capture_qn;

  BUFx2_ASAP7_75t_R u_clock_buffer1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R u_clock_buffer2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R u_clock_buffer3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R u_clock_buffer4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R u_clock_buffer5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R u_clock_buffer6 (.A(c5), .Y(c6));
  DFFHQNx1_ASAP7_75t_R u_capture_q (.CLK(c6), .D(d), .QN(capture_qn));
  INVx1_ASAP7_75t_R u_output (.A(capture_qn), .Y(q));
endmodule
