// Copy of a synchronized reset, cleared asynchronously and released one edge later.
module obr_reset_copy (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // One kit flop, so that synthesis keeps each copy apart from its equals.
  // SETN drives QN low at once, and with D at 0 the first edge after the
  // release raises it.
  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(rst_in_n),
    .QN(rst_out_n)
  );

endmodule
