// Revision bit

module vsc_revision_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Keep both ties of the pair, although only one drives the bit, so that
  // a metal fix can move the bit's net to the other.
  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
