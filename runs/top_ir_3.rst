Top IR 3: the grid of da25a1e, checked by DRC and solved against the old one
==============================================================================

da25a1e changed the top's grid in two ways (top_ir_2's V1 and V2): the M7
pitch is the partitions' column pitch over 21 (11.05 um), so that a strap
group lies on every partition's centre line, with VDD_SW on the line and VDD
and VSS 2.7 um either side; and the V7 and V8 arrays fill every crossing, at
cut pitches of 0.078 and 0.114 um. This study checked both grids with the
platform's KLayout deck and solved both with openroad's analyze_power_grid
before any routed layout used the new one. No repository file was changed by
it, and sign-off's drc and ir did not run in it.

Method
------

- Databases: the top's floorplan database of da25a1e, and the same database
  with its grid removed and rebuilt from the pdn.tcl before the change
  (``pdngen -reset``, the old script, ``pdngen``). The rebuilt old grid
  matches the old floorplan's special wiring line for line, so the two
  databases differ only in the grid.
- DRC: each grid streamed with the partition's GDS, and the platform's
  ``asap7.lydrc`` (one thread) run on 14 windows of 20 x 20 um (every
  partition's centre line, the spine at both ends, the corridor by the
  keep-out, the boundary between u_part_1 and u_part_4, two die corners),
  and die-wide on M6 to M9 and V6 to V8. A copy with the V6 connection at the
  default cut pitch and V7 at 0.070 um was flagged for V6 and V7 spacing, so
  the check does see via spacing faults.
- IR: as top_ir_2, each partition drawing 39.7 mW at 0.7 V at its model's
  node, every other cell at 0 W, the bump map's feed points as 2 x 2 um M9
  sources, M8 and M9 resistance from layer_rc.tcl. 212 tie cells in the row
  below the south partitions were deleted in both copies, since they stop the
  connectivity check (PSM-0069). The split by element comes from
  write_pg_spice solved again, which matches analyze_power_grid within
  0.001 mV at every partition node.

DRC
---

================================== =========================== ===================================
marker class                       old grid                    new grid
================================== =========================== ===================================
V7.M8.AUX.2                        every V7 cut (about 106k)   every V7 cut (about 1.17M)
V6.M7.AUX.2                        every V6 cut (about 249k)   every V6 cut (about 241k)
V6, V7, V8 spacing, width,         none                        none, die-wide and in every window
enclosure; any M7, M8, M9 class
other classes in the windows       same counts                 same counts
================================== =========================== ===================================

The AUX classes are classes of a stock block, which sign-off does not judge;
the V7 one grows tenfold with the arrays. V7 cuts stand 46 nm apart (deck 45)
and V8 cuts 74 nm (deck 57).

IR
--

========= ================= ================= ============================
net       old grid, worst   new grid, worst   mean at the partitions' nodes
========= ================= ================= ============================
VDD_SW    21.4 mV (3.05%)   13.0 mV (1.86%)   21.0 to 11.3 mV
VDD       19.8 mV (2.83%)   16.2 mV (2.32%)   16.6 to 15.0 mV
VSS       22.6 mV (3.23%)   19.1 mV (2.72%)   18.9 to 17.0 mV
========= ================= ================= ============================

The old grid repeats top_ir_2's baseline (3.08, 2.86 and 3.23%). The new
grid's drop by element, as a share of the mean at the partitions' nodes:

=================== ================ ================ ================
element             VDD_SW           VDD              VSS
=================== ================ ================ ================
M6 partition pins   1.58 mV (14%)    8.33 mV (55%)    8.63 mV (51%)
M8 mesh             5.51 mV (49%)    3.35 mV (22%)    4.63 mV (27%)
M9 fingers          1.73 mV (15%)    1.47 mV (10%)    1.71 mV (10%)
M7 straps           1.05 mV (9%)     0.95 mV (6%)     1.04 mV (6%)
V6, V7, V8          1.41 mV          0.89 mV          0.88 mV
=================== ================ ================ ================

The arrays did what was asked of them: V7 and V8 fell from 8 to 10% of the
drop to 2 to 6%. VDD_SW, whose straps lie on the centre lines, lost most of
its M6 share (9.44 to 1.58 mV). VDD and VSS straps lie 2.7 um from the line,
so their current still runs along the partitions' M6 pins, and on u_part_0
and u_part_2 VDD rose from 14.0 to 16.2 mV, where the old pitch had put a VDD
strap 0.26 um from the line.

Next
----

No grid reaches 1.8% yet, and the partition's own 0.65% is not in these
figures. The levers left, each predicted from this split:

- Wider partition M6 pins (0.288 to 0.544 um) halve the M6 share: VDD about
  12.3 mV (1.76%), VSS about 15.0 mV (2.14%), VDD_SW about 12.3 mV (1.76%).
  That needs a partition rebuild.
- VDD and VSS straps nearer the centre lines, within the M7 spacing rules.
- VSS is the worst net, and a quarter of its drop is in the M8 mesh, so the
  share of M8 given to VSS and the bump assignment over the east spine are
  the levers there.
