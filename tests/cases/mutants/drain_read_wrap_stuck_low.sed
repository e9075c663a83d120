# Drain read pointer never takes its explicit wrap at the last place
/^module vsc_bank_drain/,/^endmodule/ s/(read_pointer_q == ENTRY_W'(ENTRIES - 1)) ? '0 : read_pointer_q + 1'b1/(1'b0) ? '0 : read_pointer_q + 1'b1/
