# Distributor wake registered from S1 alone, one cycle too late for the first beat
/^module vsc_distributor/,/^endmodule/ s/wake <= ({BANKS{valid_q}} & bank_q) | ({BANKS{advance & in_valid}} & in_bank);/wake <= {BANKS{valid_q}} \& bank_q;/
