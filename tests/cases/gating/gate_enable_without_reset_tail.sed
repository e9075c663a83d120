# Bank root gate enable without its reset tail term, so the gate closes at the first edge after reset
/^module vsc_bank$/,/^endmodule/ s/assign gate_enable = !reset_n_q || reset_tail_q || wake_q || stat_busy_q;/assign gate_enable = !reset_n_q || wake_q || stat_busy_q;/
