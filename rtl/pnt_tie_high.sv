// Tie cell, logic one

module pnt_tie_high (
  output logic value
);

  TIEHIx1_ASAP7_75t_R u_tie (
    .H (value)
  );

endmodule
