# Bank drain output register loads only with a beat, so it keeps the last beat after a drain and holds its
# power-on value until the bank's first drain
/^module vsc_bank_drain/,/^endmodule/ {
  s/^    drain_tag_q <= stage_valid_q ? stage_tag_q : '0;$/    if (stage_valid_q) drain_tag_q <= stage_tag_q;/
  s/^    drain_half_q <= stage_valid_q && stage_half_q;$/    if (stage_valid_q) drain_half_q <= stage_half_q;/
  s/^    drain_be_q <= byte_enable;$/    if (stage_valid_q) drain_be_q <= byte_enable;/
  s/^    drain_data_q <= drain_bytes;$/    if (stage_valid_q) drain_data_q <= drain_bytes;/
}
