// Metal revision ties

module metal_revision (
  output logic [3:0] revision
);

  // Tie each bit, with a spare tie of the other value beside it
  // A metal-only change sets a bit by moving its net to the spare's output,
  // so the spare's output stays open here.
  TIELOx1_ASAP7_75t_R bit_tie_0 (.L (revision[0]));
  TIEHIx1_ASAP7_75t_R bit_alt_0 (.H ());

  TIELOx1_ASAP7_75t_R bit_tie_1 (.L (revision[1]));
  TIEHIx1_ASAP7_75t_R bit_alt_1 (.H ());

  TIELOx1_ASAP7_75t_R bit_tie_2 (.L (revision[2]));
  TIEHIx1_ASAP7_75t_R bit_alt_2 (.H ());

  TIELOx1_ASAP7_75t_R bit_tie_3 (.L (revision[3]));
  TIEHIx1_ASAP7_75t_R bit_alt_3 (.H ());

endmodule
