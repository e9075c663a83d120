# L2 port beat gate takes a test enable tied low
/^module vsc_l2_port/,/^endmodule/ {
  /^  vsc_clock_gate u_beat_gate (/,/^  );/ s/\.test_enable (test_mode)/.test_enable (1'b0)/
}
