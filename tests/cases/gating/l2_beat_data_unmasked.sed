# L2 port loads the last stage's data without masking it by in_valid
/^module vsc_l2_port/,/^endmodule/ s/l2_data <= in_data & {BEAT_W{in_valid}};/l2_data <= in_data;/
