# Bank root gate enable with its reset terms stuck at 1 (top draw 106)
/^module vsc_bank$/,/^endmodule/ s/assign gate_enable = !reset_n_q || reset_tail_q || wake_q || stat_busy_q;/assign gate_enable = 1'b1 || wake_q || stat_busy_q;/
