# Gather stage beat gate takes a test enable tied low
/^module vsc_gather_stage/,/^endmodule/ {
  /^  vsc_clock_gate u_beat_gate (/,/^  );/ s/\.test_enable (test_mode)/.test_enable (1'b0)/
}
