// Behavioural models of the kit cells that the RTL instantiates.
`timescale 1ns/1ps

module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule

module DFFHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg QN
);

  always @(posedge CLK)
    QN <= !D;

endmodule

// SETN low wins over RESETN low, as in the cell's Liberty.
module DFFASRHQNx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN,
  output reg QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;

endmodule

// The enable is latched while the clock is low, so a change of ENA or SE in the
// high phase never cuts or stretches a pulse.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
