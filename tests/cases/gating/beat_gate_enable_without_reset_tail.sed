# Gather stage beat gate enable without its reset tail, so the gate closes at the first edge after reset
/^module vsc_gather_stage/,/^endmodule/ s/assign gate_enable = prev_valid | north_valid | south_valid | !rst_n | reset_tail_q;/assign gate_enable = prev_valid | north_valid | south_valid | !rst_n;/
