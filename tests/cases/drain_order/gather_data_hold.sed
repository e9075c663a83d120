# Gather stage ORs in the previous stage's data without its valid, so the last beat that the previous stage
# holds joins the next beat, while addresses and byte enables follow the chain
/^module vsc_gather_stage/,/^endmodule/ {
  s/^  assign prev_beat = prev_data & {BEAT_W{prev_valid}};$/  assign prev_beat = prev_data;/
}
