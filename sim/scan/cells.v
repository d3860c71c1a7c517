// Models of the kit cells that have no function in Liberty: the clock gate and physical-only cells.
`timescale 1ns / 1ps

// The enable is latched while the clock is low, so a change in the high phase
// never cuts or stretches a pulse.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// PHYSICAL CELLS
module TAPCELL_ASAP7_75t_R; endmodule
module TAPCELL_ASAP7_75t_L; endmodule
module TAPCELL_ASAP7_75t_SL; endmodule
module FILLERxp5_ASAP7_75t_R; endmodule
module FILLER_ASAP7_75t_R; endmodule
module DECAPx1_ASAP7_75t_R; endmodule
module DECAPx2_ASAP7_75t_R; endmodule
module DECAPx4_ASAP7_75t_R; endmodule
module DECAPx6_ASAP7_75t_R; endmodule
module DECAPx10_ASAP7_75t_R; endmodule
