# Close order matches slots past its count
/^module vsc_bank_close/,/^endmodule/ s/order_match\[slot\] = COUNT_W'(slot) < order_count_q && order_q\[slot\] == close_entry_q;/order_match[slot] = 1'b1 \&\& order_q[slot] == close_entry_q;/
