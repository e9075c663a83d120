# Distributor wakes the bank of X3's last beat in every cycle (top draw 18)
/^module vsc_distributor/,/^endmodule/ s/({BANKS{advance & in_valid}} & in_bank)/({BANKS{1'b1}} \& in_bank)/
