Top IR 4: supply and VSS straps beside every partition's centre line
=====================================================================

top_ir_3 left the top at VDD_SW 1.86%, VDD 2.32% and VSS 2.72% in the
solver's model, against the specification's 1.8%. Sign-off's solver draws
each partition's current at the middle of its M6 pins, on the partition's
vertical centre line, and with the grid of da25a1e only VDD_SW has an M7
strap there. VDD and VSS straps stand 2.7 um either side of the line, so
their current runs along the partitions' M6 pins, which carried 55% of the
VDD drop and 51% of the VSS drop. The west half has no strap on the line at
all.

This study moved the partitions' own supply and VSS straps next to the
centre lines, as close as the M7 rules and pdngen allow, and solved ten
such grids against the current one. It ran on a copy of the top's floorplan
database of 838e229 (grid of da25a1e, with the scan port buffers of the
working tree's anchors.tcl placed). No repository file was changed, and
neither sign-off nor any flow step after the floorplan ran on the new grids.

Method
------

- Grids: each candidate is pdn.tcl with its M7 section changed, applied to
  the database with ``pdngen -reset``, the script, ``pdngen -ripup`` and
  ``pdngen``. Only the M7 straps and their V6 and V7 arrays differ between
  the databases. Every group of the 11.05 um pitch gets the same pattern,
  so a strap group still lies on every centre line.
- IR: openroad's analyze_power_grid (2 threads), each partition drawing
  39.7 mW at 0.7 V at its model's node, every other cell at 0 W, the bump
  map's feed points as 2 x 2 um M9 sources, M8 and M9 resistance from
  layer_rc.tcl, and the 212 tie cells of the row below the south
  partitions deleted (PSM-0069), as in top_ir_3. The split by element comes
  from write_pg_spice solved again with the partitions' loads only, which
  matches analyze_power_grid within 0.017 mV at every partition node.
- DRC: the current grid, G3, G8 and G10, each streamed with the
  partition's GDS (its M6 supply pins match the database's abstract),
  through the platform's ``asap7.lydrc`` (one thread), die-wide on M6 to M9
  and V6 to V8 and on 13 windows of 20 x 20 um with every layer (every
  partition's centre line, both ends of the spine, the corridor by the
  keep-out, the north end of the boundary channel and the north-west
  corner). The windows are compared by the count of markers in each
  class.

Spacing
-------

The LEF asks for 0.072 um between M7 wires wider than 0.033 um, and the deck
checks 0.032 um. pdngen asks for more, and without a message it drops a
strap that comes within about 0.145 um of another net's strap (twice the
LEF's spacing). With VSS 0.096 um from the supply strap every west VDD strap
and every VDD_SW strap was dropped, at 0.144 um 38 of the 41 west VDD
straps, and from 0.146 um none. The candidates therefore use 0.156 um
between the straps of a group, so neighbouring strap centres are 0.7 um
apart.

Grids
-----

Strap centres in um from each partition's centre line, with S for the
partition's own supply (VDD in the west, VDD_SW in the east) and V for VSS.
Every east group also has a VDD strap for the spine, 2.7 um west of the
line (2.8 um in G8 and G10).

==== ================================================ =============
grid group                                            straps
==== ================================================ =============
now  VDD -2.7, V +2.7, and VDD_SW 0 in the east       2 west, 3 east
G1   S 0, V +0.7                                      2, 3
G2   S -0.35, V +0.35                                 2, 3
G3   V -0.7, S 0, V +0.7                              3, 4
G4   S -0.7, V 0, S +0.7                              3, 4
G5   G3 in the west, G4 in the east                   3, 4
G6   S 0, ±1.4, V ±0.7                                5, 6
G7   V 0, ±1.4, S ±0.7                                5, 6
G8   S 0, ±1.4, V ±0.7, ±2.1                          7, 8
G9   V -1.75, S -1.05, V -0.35, S +0.35, V +1.05,     6, 7
     S +1.75
G10  V 0, ±1.4, S ±0.7, ±2.1                          7, 8
==== ================================================ =============

G1 to G5 were predicted before they were solved, from top_ir_3's split:
the M6 pins carry 1.58 mV with the strap on the line, 8.33 mV (VDD) and
8.63 mV (VSS) with it 2.7 um away, and in between we took the share as
linear in the distance (2.5 mV/um for a supply, 2.6 mV/um for VSS), halved
for a strap on each side. The prediction is top_ir_3's worst drop less the
change in that share, with every other element unchanged. That rule
ignores straps beyond the nearest, so G6 and G7 were solved to measure
them, and G8 and G10 were predicted from those steps.

IR
--

Worst drop at the partitions' nodes in mV (% of 0.7 V), predicted and
measured:

==== ============= ============= ============= ============= ============= =============
grid VDD_SW pred.  VDD_SW        VDD pred.     VDD           VSS pred.     VSS
==== ============= ============= ============= ============= ============= =============
now  13.02 (1.86%) 13.02 (1.86%) 16.23 (2.32%) 16.23 (2.32%) 19.07 (2.72%) 19.07 (2.72%)
G1   13.02 (1.86%) 13.02 (1.86%) 9.48 (1.35%)  10.41 (1.49%) 13.85 (1.98%) 15.33 (2.19%)
G2   13.90 (1.99%) 13.98 (2.00%) 10.36 (1.48%) 11.41 (1.63%) 12.93 (1.85%) 14.41 (2.06%)
G3   13.02 (1.86%) 13.02 (1.86%) 9.48 (1.35%)  10.41 (1.49%) 12.93 (1.85%) 13.23 (1.89%)
G4   13.90 (1.99%) 12.78 (1.83%) 10.36 (1.48%) 10.48 (1.50%) 12.02 (1.72%) 13.39 (1.91%)
G5   13.90 (1.99%) 12.78 (1.83%) 9.48 (1.35%)  10.41 (1.49%) 12.02 (1.72%) 13.34 (1.91%)
G6   --            11.59 (1.66%) --            9.32 (1.33%)  --            13.26 (1.89%)
G7   --            12.78 (1.83%) --            10.48 (1.50%) --            11.92 (1.70%)
G8   11.6 (1.66%)  11.59 (1.66%) --            9.32 (1.33%)  11.8 (1.69%)  12.35 (1.76%)
G9   --            12.20 (1.74%) --            9.88 (1.41%)  --            12.48 (1.78%)
G10  11.9 (1.70%)  12.03 (1.72%) 9.5 (1.36%)   9.78 (1.40%)  11.9 (1.70%)  11.88 (1.70%)
==== ============= ============= ============= ============= ============= =============

The current grid repeats top_ir_3 to 0.01 mV. G8 and G10 are given as
built by the scripts written for the flow, which set the VSS straps over
the whole die rather than by half, and for G10 round the pitch to 1 nm so
that every gap in a group stays 0.156 um. That moved VSS by +0.02 mV (G8)
and -0.04 mV (G10) from the first scripts of the study and left VDD and
VDD_SW as they were. Mean drop at the partitions' nodes (load-weighted), in
mV:

==== ====== ===== =====
grid VDD_SW VDD   VSS
==== ====== ===== =====
now  11.28  15.03 16.97
G1   11.28  9.08  13.04
G2   12.50  10.16 12.07
G3   11.28  9.08  10.97
G4   11.17  9.17  10.94
G5   11.17  9.08  10.99
G6   9.78   7.97  10.97
G7   11.17  9.17  9.76
G8   9.78   7.97  10.23
G9   10.48  8.60  10.37
G10  10.33  8.54  9.75
==== ====== ===== =====

G10, G8 and G9 are below 1.8% on every net. G10 has the lowest worst drop
(VDD_SW 1.72%, VSS 1.70%), G8 the same strap count with VSS at 1.76%, and
G9 a strap fewer per group with VSS at 1.78%. G3 is the best with a single
supply strap per group. G10's split by element, as the mean at the
partitions' nodes:

=================== ================ ================ ================
element             VDD_SW           VDD              VSS
=================== ================ ================ ================
M6 partition pins   2.65 mV (26%)    2.33 mV (27%)    1.50 mV (15%)
M8 mesh             4.65 mV (45%)    3.57 mV (42%)    4.91 mV (50%)
M9 fingers          1.19 mV (12%)    1.04 mV (12%)    1.32 mV (14%)
M7 straps           1.05 mV (10%)    0.77 mV (9%)     0.96 mV (10%)
V6                  0.23 mV          0.22 mV          0.35 mV
V7                  0.24 mV          0.21 mV          0.24 mV
V8                  0.32 mV          0.34 mV          0.38 mV
=================== ================ ================ ================

Where the prediction missed:

- The M6 share is steeper near the line than the straight line between
  top_ir_3's two points (about 3.4 mV/um against 2.6 mV/um for VSS), so a
  single VSS strap at 0.7 um or 0.35 um (G1, G2) left more than expected.
- The M8 mesh took part of the gain back on VDD (3.35 to 4.14 mV from the
  current grid to G3), which we did not look into.
- Two supply straps at 0.7 um (G4) did better than one on the line for
  VDD_SW, the other way round from the prediction, with less in M8 and M9.
  Each further pair of straps of a net beside the line took 0.9 to 1.5 mV
  off its worst drop (G3 to G6, G4 to G7, G6 to G8), again mostly in M8
  and M9.
- VSS on the line with a pair at 1.4 um (G7, 11.92 mV) did better than
  G8's two pairs at 0.7 and 2.1 um (12.35 mV), which the estimate for G8
  did not foresee. G10 is G8 with the nets swapped, and it came out as
  estimated from G7 and G8.

DRC
---

=============================== ============ ============ ============ ============
marker class                    now          G3           G8           G10
=============================== ============ ============ ============ ============
V6.M7.AUX.2, on every V6 cut    240,772 cuts 365,776      822,624      804,164
V7.M8.AUX.2, on every V7 cut    1,169,252    1,628,074    3,485,916    3,494,008
M6 to M9 and V6 to V8 spacing,  none         none         none         none
width and enclosure
other classes in the windows    same counts  same counts  same counts  same counts
=============================== ============ ============ ============ ============

The AUX classes are classes of a stock block, which sign-off does not judge.
The new grids add narrower V6 arrays (3 to 6 columns) where a strap at a
partition's edge crosses the end of an M6 strap of the channel beside it,
and they fall in the same class with no spacing or enclosure marker. In the
windows, cuts that a window's edge cuts through give V6.W.1, V7.W.1 and
V8.W.1 markers on that edge, on the current grid as well. A copy of G3, G8
and G10 each, with one more M7 strap 0.024 um from a strap beside
u_part_0's centre line, was flagged M7.S.1 in that window (2 markers along
the gap), and the same copy's window on u_part_4 was clean, so the deck
sees the spacing between straps.

Not run or not checked
----------------------

- Sign-off's ir and drc, and every flow step after the floorplan, on any
  new grid. The figures are the solver's model with the study's loads, and
  G10's margin to 1.8% is 0.08% on VDD_SW.
- DRC on G1, G2, G4 to G7 and G9.
- The partition's own drop (0.354% in signoff_part_5) is not in these
  figures.
- Routing. By our count the M7 power straps block about 44% of the M7
  tracks over the west half and 51% over the east half in G10 and G8 (38%
  and 44% in G9, 19% and 25% in G3, 12% and 19% now), because the 0.156 um
  gaps in a group hold no track. The top's 79 north-edge M7 pins lie at
  x 225.6 to 236.4 um in the control channel, and 34 of them sit above a
  G10 strap group (10 now, 14 in G3), so their routes must step aside in
  the 4 um margin above the core.
- The 64 scan port buffers at the spine's top edge below the control
  channel (x 227 to 243 um, y 172.8 to 175 um) drew 9.0 mA in the solver,
  although their power was set to 0 W, and reached 110 to 114 mV on VDD
  and VSS on every grid, the current one included. Their load is left out
  of the split above. Why the solver kept a load on them, and how well the
  grid reaches those rows, was not looked at.

Next
----

- G10 is the grid to take if the top still routes with half of M7 given
  to power. A flow run through routing decides that, and G9 (not yet
  checked by DRC) and G3 are the fall-backs.
- Nearly half of what is left is the M8 mesh, where each net has 2 um in
  every 9 um.
