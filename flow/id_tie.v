// id_tie as the kit's tie cells, for synthesis only
module id_tie (
  output high,
  output low
);

  (* keep *)
  TIEHIx1_ASAP7_75t_L u_high (
    .H(high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_L u_low (
    .L(low)
  );

endmodule
