# Column register loads its tag in every cycle (top draw 96)
/^module vsc_column_reg/,/^endmodule/ {
  /^      beat_tag <= in_tag;$/d
  s/^  \/\/ Check one beat a column$/  always_ff @(posedge clk) begin\n    beat_tag <= in_tag;\n  end\n\n&/
}
