# Column register loads its byte enables in every cycle (top draw 9)
/^module vsc_column_reg/,/^endmodule/ {
  /^      beat_be <= in_be;$/d
  s/^  \/\/ Check one beat a column$/  always_ff @(posedge clk) begin\n    beat_be <= in_be;\n  end\n\n&/
}
