Sign-off top 6: the top of top_route_5 after its ECO
=====================================================

The full ``signoff run signoff/obr_top.toml -j 8 --record`` on the layout of
top_route_5 after the ECO stage (flows of da25a1e, ECO script of 85f2546,
partition views of signoff_part_4), with the pending rows of dd5a108. It
took 75 minutes, 72 of them in drc beside other runs. Before it, sign-off's
timing group alone ran on the same layout (build/signoff/top_eco_timing) to
set the pending rows, and gave the same figures.

Verdict::

  SIGNOFF OPEN obr_top (not signed off): 25 passed; open: ir, slack, clocks,
  electrical

Every failing item is on a pending row; nothing else fails.

======================== ================================= =================================
item                     signoff_top_5 (before the ECO)    signoff_top_6 (after the ECO)
======================== ================================= =================================
setup, func SS           -6.6 ps, 9 endpoints              -2.2 ps, 10 endpoints (TNS -10.8
                                                           ps), own_valid into the own-order
                                                           skid entries
setup, TT and FF         +149.6, +229.4 ps                 +151.6, +230.4 ps
hold, func and shift     -2.2 ps at FF, 12 endpoints       +9.9 ps (FF), +15.9 (TT), +21.5
                                                           (SS)
port skew SS             31.3 ps                           31.4 ps (55.6 allowed)
clock-pin slew, TT       127.0 ps on 3 pins                80.4 ps on 2 pins, worst the
                                                           clk_apb reset synchronizer's
                                                           first stage
slew, SS                 123 pins, worst 729 ps            21 pins, worst 757 ps
slew, TT and FF          7 pins                            7 pins
routing, drc, lvs        pass                              pass (drc on 540 of 2,697 windows)
IR VDD_SW, VDD, VSS      2.08, 2.48, 2.92%                 2.08, 2.48, 2.92%
cells placed             28,071                            28,199
======================== ================================= =================================

The ECO moved the tap reset register of venue 6 and a sequencer's clock
enable, which the tree's long-wire repair had left behind plain buffers, to
leaf buffers, and repaired slew and hold against sign-off's extraction; 463
nets were routed again, with no violation after four rounds. The remaining
slew pins are repeaters at the two ends of a 226 um run along the die's
north margin, from the control channel (x = 233 um) to the boundary channel
(x = 459 um), where the rows between lie over u_part_1 and hold no cell, and
their neighbours. The remaining setup miss is 2.2 ps on the own-order
inputs, whose hold cells and enable decode share the slow corner's budget.

Passed: lock, size, structure, placement, design, equiv, netlist, corners,
grid, coverage, crossings, rtl, bench, constrained, exceptions, sdc, macros,
gatesim, power (332.0 mW), routing, lvs, drc, mutants (27 of 30, 17 of 20),
levels, goals (die area 268,540 um2).

Not checked: antenna (the kit has no rules), frozen and rebuilt (no ECO
configuration), faults (none listed), record (figures written, not
compared).
