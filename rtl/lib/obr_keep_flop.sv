// Register built from one kit flop, so that synthesis keeps it apart from its equals.
module obr_keep_flop (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The flop has only QN, so it stores the inverse of its D.
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(!data_in),
    .QN(data_out)
  );

endmodule
