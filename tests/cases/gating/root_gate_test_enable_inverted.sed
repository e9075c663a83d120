# Bank root clock gate takes the inverted test enable (top draw 22)
/^  vsc_clock_gate u_root_gate (/,/^  );/ s/\.test_enable (test_mode)/.test_enable (!test_mode)/
