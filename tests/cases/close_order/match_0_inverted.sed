# Bad input: the mutated term with the match of slot 0 inverted in place of the stuck count term
s/mutant_match\[slot\] = 1'b1 && u_close.order_q\[slot\] == u_close.close_entry_q;/mutant_match[slot] = (COUNT_W'(slot) < u_close.order_count_q \&\& u_close.order_q[slot] == u_close.close_entry_q) ^ (slot == 0);/
