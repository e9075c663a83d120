# Drain read pointer wraps at place 0, so it stays there
/^module vsc_bank_drain/,/^endmodule/ s/(read_pointer_q == ENTRY_W'(ENTRIES - 1)) ? '0 : read_pointer_q + 1'b1/(read_pointer_q == ENTRY_W'(0)) ? '0 : read_pointer_q + 1'b1/
