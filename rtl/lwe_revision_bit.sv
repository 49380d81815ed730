// Metal revision bit

module lwe_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  (* keep *) logic high;
  (* keep *) logic low;

  // Place a tie of each level in every bit, so that a change of one metal
  // connection moves the output from one to the other
  (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  (* keep *) TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
