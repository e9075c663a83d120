# L2 port beat gate enable without the register of l2_valid, so the port keeps the beat after it
/^module vsc_l2_port/,/^endmodule/ s/assign gate_enable = in_valid | valid_q | !rst_n | reset_tail_q;/assign gate_enable = in_valid | !rst_n | reset_tail_q;/
