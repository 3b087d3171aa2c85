// Tie cell, logic zero

module pnt_tie_low (
  output logic value
);

  TIELOx1_ASAP7_75t_R u_tie (
    .L (value)
  );

endmodule
