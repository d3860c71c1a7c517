// Isolation clamp to 0, one kit AND gate placed beside a switched partition pin.
module obr_clamp (
  input  logic data_in,
  input  logic isolate_n,
  output logic data_out
);

  AND2x2_ASAP7_75t_R u_and (
    .A(data_in),
    .B(isolate_n),
    .Y(data_out)
  );

endmodule
