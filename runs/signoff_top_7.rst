Sign-off top 7: the top of top_route_7
======================================

The full ``signoff run signoff/obr_top.toml -j 8 --record`` on the layout of
top_route_7 after its ECO (flows of cd674c1, partition views of
signoff_part_5), with the pending rows of f557843. It took 53 minutes, 36 of
them in drc, beside the project's own checks and CI. Before it, sign-off's
timing group ran alone on the same layout and gave the same timing figures.
The ir check run alone read VDD_SW as 0% at u_part_7 and VDD as 1.967%, so
the ir row of the pending list takes this run's figures.

Verdict::

  SIGNOFF OPEN obr_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item is on a pending row; nothing else fails.

======================== ================================= =================================
item                     signoff_top_6 (top_route_5)       signoff_top_7 (top_route_7)
======================== ================================= =================================
verdict                  OPEN, 25 pass; ir, slack, clocks, OPEN, 27 pass; ir, electrical
                         electrical open
setup, func SS / TT / FF -2.2 / +151.6 / +230.4 ps         +12.4 / +172.2 / +249.0 ps
hold, FF / TT / SS       +9.9 / +15.9 / +21.5 ps           +8.0 / +17.8 / +20.5 ps
shift setup, SS          +3.48 ns                          +3.55 ns
port skew, SS            31.4 ps                           28.1 ps (55.6 allowed)
clock transition, TT     80.4 ps on 2 pins                 53.9 ps worst (60 allowed)
slew, SS                 21 pins, worst 757 ps             177 clamp inputs, worst 961 ps
IR VDD_SW / VDD / VSS    2.08 / 2.48 / 2.92%               1.90 / 1.99 / 1.89%
routing, drc, lvs        pass                              pass (drc on 540 of 2,697 windows)
power                    332.0 mW                          332.2 mW
wire length              854,572 um                        850,754 um
======================== ================================= =================================

Lines of the report::

  fail slew/func/SS: 177 pins over; worst g_venue[5].g_east.g_clamp[14].u_clamp.u_and/A 0.9614 ns (at most 0.32)
  fail drop/VDD_SW: 1.9017 % (at most 1.8), 13.3 mV at u_part_7 (810.99, 59.833)
  fail drop/VDD: 1.992 % (at most 1.8), 13.9 mV at clkbuf_4_15_0_clk_core_regs (466.074, 176.04)
  fail drop/VSS: 1.8909 % (at most 1.8), 13.2 mV at u_part_5 (810.99, 229.783)

Every slew pin is a clamp's input at the end of a dont-touch net from a
switched partition's output (top_route_7 gives the cause). The worst VDD
point is a top cell, not a partition: a clock buffer of the spine's tree in
the boundary channel's rows above the spine. VDD_SW and VSS are worst at the
east partitions, 0.1% over the limit, against the solver's 1.72% and 1.70%
for the same grid in top_ir_4.

Passed: lock, size, placement, structure, design, equiv, parasitics, slack,
crossings, corners, grid, bench, constrained, clocks, exceptions, sdc,
macros, rtl, gatesim, coverage, power, lvs, routing, mutants (27 of 30, 17
of 20), drc, levels, goals (die area 268,540 um2).

Not checked: antenna (the kit has no rules), frozen and rebuilt (no ECO
configuration), faults (none listed), record (figures written, not
compared). The drc deck ran on 540 of the die's 2,697 windows, as the
command samples them; the other windows were not checked.
