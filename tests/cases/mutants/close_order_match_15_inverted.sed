# Close order match of slot 15 inverted
/^module vsc_bank_close/,/^endmodule/ s/order_match\[slot\] = COUNT_W'(slot) < order_count_q && order_q\[slot\] == close_entry_q;/order_match[slot] = (COUNT_W'(slot) < order_count_q \&\& order_q[slot] == close_entry_q) ^ (slot == 15);/
