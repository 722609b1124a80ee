// One bit of the ID: a tie-high and a tie-low cell in the layout
module id_tie (
  output logic high,
  output logic low
);

  assign high = 1'b1;
  assign low = 1'b0;

endmodule
