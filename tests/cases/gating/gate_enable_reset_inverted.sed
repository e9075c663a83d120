# Bank root gate enable with its registered reset term inverted (bank draw 17)
/^module vsc_bank$/,/^endmodule/ s/assign gate_enable = !reset_n_q || reset_tail_q || wake_q || stat_busy_q;/assign gate_enable = reset_n_q || reset_tail_q || wake_q || stat_busy_q;/
