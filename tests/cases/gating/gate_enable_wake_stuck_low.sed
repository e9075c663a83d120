# Bank root gate enable without the registered wake, so a woken bank opens late
/^module vsc_bank$/,/^endmodule/ s/assign gate_enable = !reset_n_q || reset_tail_q || wake_q || stat_busy_q;/assign gate_enable = !reset_n_q || reset_tail_q || 1'b0 || stat_busy_q;/
