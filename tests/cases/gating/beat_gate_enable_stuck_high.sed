# Gather stage beat gate enable stuck at 1
/^module vsc_gather_stage/,/^endmodule/ s/assign gate_enable = prev_valid | north_valid | south_valid | !rst_n | reset_tail_q;/assign gate_enable = 1'b1;/
