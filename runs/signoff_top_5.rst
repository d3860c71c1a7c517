Sign-off top 5: the routed top of top_route_5, before its ECO
==============================================================

The full ``signoff run signoff/obr_top.toml -j 8 --record`` on the layout of
top_route_5 before its ECO stage (flows of da25a1e, partition views of
signoff_part_4), with the pending rows of 9417558. It took 87 minutes, 72 of
them in drc beside other runs.

Verdict::

  SIGNOFF FAIL obr_top (not signed off): 22 passed; failed: routing, drc, lvs;
  open: ir, slack, clocks, electrical

routing, drc and lvs fail only on their pending rows::

  fail pending/*: nothing fails under the pending row obr_top:routing: remove the row
  fail pending/*: nothing fails under the pending row obr_top:drc: remove the row
  fail pending/*: nothing fails under the pending row obr_top:lvs: remove the row

so the router's checker, the deck on its 540 windows and the trace of the
merged GDS found nothing: the west pins route clean, and the wells of all
eight partitions reach a tap now that the top places the partitions' LVT
tap cell. Those three rows were removed.

======================== ===================================== ===================================
item                     signoff_top_4                         signoff_top_5
======================== ===================================== ===================================
setup, func SS           +10.4 ps                              -6.6 ps, 9 endpoints (TNS -17.9 ps),
                                                               u_part_1/cfg_ack to the APB read
                                                               data register
hold, func FF            -36.8 ps, 214 endpoints, feed inputs  -2.2 ps, 12 endpoints (TNS -14.2
                                                               ps), u_part_6/cfg_rdata into its
                                                               east return register
hold, func TT            -14.3 ps, 2 endpoints                 +8.3 ps
port skew SS, TT, FF     88.6, 82.9, 78.5 ps (55.6 allowed)    31.3, 17.9, 19.5 ps, none over
clock-pin slew, TT       80.8 ps on 3 pins                     127.0 ps on 3 pins, worst the tap
                                                               reset register of venue 6
slew, SS                 110 pins, worst 791 ps                123 pins, worst 729 ps (wire16583/A)
router violations        256                                   0
drc                      22 markers at the west pins           0 (540 of 2,697 windows)
lvs                      3,800 untapped wells, 37 shorts       pass
IR VDD_SW, VDD, VSS      3.26, 2.97, 3.41%                     2.08, 2.48, 2.92%
die area                 268,540 um2                           268,540 um2, goal met
======================== ===================================== ===================================

The port registers now lie within 31 ps of the mean at every corner, and
the input hold at the feed and own-order ports is met: the worst hold is
elsewhere, on a partition's configuration read data into its return
register. The clock-pin slew is the tap reset register that the tree's
long-wire repair left 364 um from its leaf, which the ECO stage moves
(review finding F6). The IR figures follow the grid of top_ir_3, whose
solver read 1.86, 2.32 and 2.72% for the same grid.

Passed: lock, size, structure, placement, design, equiv, netlist, corners,
grid, coverage, crossings, rtl, bench, constrained, exceptions, sdc, macros,
gatesim, power (332.1 mW), mutants (27 of 30, 17 of 20), levels, goals.

Not checked: antenna (the kit has no rules), frozen and rebuilt (no ECO
configuration), faults (none listed), record (figures written, not
compared).
