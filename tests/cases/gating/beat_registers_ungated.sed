# Gather stage beat registers on the free-running clock
/^module vsc_gather_stage/,/^endmodule/ s/always_ff @(posedge beat_clk) begin/always_ff @(posedge clk) begin/
