# Gather stage beat gate enable without the south bank's valid
/^module vsc_gather_stage/,/^endmodule/ s/assign gate_enable = prev_valid | north_valid | south_valid | !rst_n | reset_tail_q;/assign gate_enable = prev_valid | north_valid | !rst_n | reset_tail_q;/
