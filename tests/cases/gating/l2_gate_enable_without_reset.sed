# L2 port beat gate enable without the reset term, so the gate opens in reset one cycle late
/^module vsc_l2_port/,/^endmodule/ s/assign gate_enable = in_valid | valid_q | !rst_n | reset_tail_q;/assign gate_enable = in_valid | valid_q | reset_tail_q;/
