# Bank root gate enable without its registered reset term, so the gate opens in reset only one cycle late
/^module vsc_bank$/,/^endmodule/ s/assign gate_enable = !reset_n_q || reset_tail_q || wake_q || stat_busy_q;/assign gate_enable = reset_tail_q || wake_q || stat_busy_q;/
