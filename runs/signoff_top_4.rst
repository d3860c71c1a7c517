Sign-off top 4: the first full run of the top with a verdict
=============================================================

A full run of the top on the layout of top_route_4, with the partition of
signoff_part_4 in place, recorded into runs/signoff.csv::

  signoff run signoff/obr_top.toml -j 8 --record

  SIGNOFF FAIL obr_top (not signed off): 22 passed; failed: routing, drc; open: ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The configuration and pending rows were those of 50f50cd. The run took 77
minutes, most of them in drc, beside the top's ECO stage on a copy of the
layout. routing and drc failed because the pending list had no row for
them; both now have one, with the figures below.

=========== ======== =========================================================
check       result   figure
=========== ======== =========================================================
lock, size, PASS
design,
structure,
crossings,
placement,
grid,
equiv, rtl,
bench,
macros,
parasitics,
corners,
coverage,
power,
exceptions,
constrained,
sdc,
gatesim,
mutants,
levels,
goals
slack       open     setup met at every corner (+10.4 ps at SS, func, into
                     g_feed[0]'s entry 220); output setup +209 ps; hold -36.8
                     ps at FF on 214 endpoints (TNS -1.198 ns) and -14.3 ps
                     at TT on 2, from feed1_valid and the other feed inputs
                     into the feed skid entries, func and shift
electrical  open     110 pins over 320 ps at SS (10 at TT, 8 at FF), worst
                     wire24101/A 791 ps
clocks      open     port skew 88.6 ps (SS), 82.9 (TT), 78.5 (FF) against
                     55.6, on 285, 285 and 260 of 1,204 port registers
                     (g_feed[0]'s entry 5 at 0.927 ns against a mean of 0.838
                     at SS); clock transition 80.8 ps against 60 on 3 pins at
                     TT (g_venue_seq[3]'s clock enable)
ir          open     VDD_SW 3.26% (22.8 mV at u_part_5), VDD 2.97% (20.8 mV
                     at u_part_1), VSS 3.41% (23.9 mV at u_part_4) against
                     1.8%
lvs         open     3,800 n-wells reach no tap, at the east partitions'
                     positions; 37 shorts at the west feed pins; no open,
                     every port labelled
routing     FAIL     256 router markers (63 shorts) in the box x 7 to 10 um,
                     y 154 to 165 um at the west feed pins
drc         FAIL     22 spacing markers (M4.S.2 14, M5.S.2 4, M6.S.2 2,
                     V4.S.1-2-3 2) in the same box; 540 of the die's 2,697
                     windows checked
=========== ======== =========================================================

Against signoff_top_2 and signoff_top_3 (top_route_3, whose runs stopped
before a verdict):

============================ ================= =================
figure                       top_route_3       top_route_4
============================ ================= =================
setup, func SS               -36.0 ps (7)      +10.4 ps
output setup                 -18.3 ps          +209 ps
hold, FF                     -49.1 ps (105)    -36.8 ps (214)
hold at scan inputs          -49.1 ps          met
slew over 320 ps at SS       191 pins          110 pins
scan_in without port buffer  scan_in[35]       none
port skew, SS                73.8 ps (253)     88.6 ps (285)
clock transition, TT         67 ps (1 pin)     80.8 ps (3 pins)
router markers               0                 256
lvs shorts                   0                 37
============================ ================= =================

The scan input buffers closed hold at every scan input, and setup and the
update outputs are now met. What is left at the top comes from two causes,
both described in top_route_4: the tree's west branches, which make the
port registers' arrivals spread and turn the input ports' hold into a
squeeze between FF and SS, and the hold buffers that repair then put on the
input ports' nets at the pins, where detailed routing did not converge. The
IR figures are those of every earlier run, since the grid is unchanged, and
the n-well figure is unchanged as well. Its cause has not been found. The
five positions that the check names lie in u_part_5, one of the partitions
on VDD_SW, and the partition's own run passes its wells check; the other
3,795 positions are not printed, and were not read.

The drc check samples the die. Its 540 windows included those at the west
feed pins; the other 2,157 windows were not checked.
