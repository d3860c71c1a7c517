Top IR 5: bump nets over the east spine, and M8 tracks by half
================================================================

signoff_top_7 left static IR open at VDD_SW 1.90% (u_part_7), VDD 1.99%
(a clock buffer in the boundary channel) and VSS 1.89% (u_part_5), against
1.8%. Both partition-level misses sit at the east end of the die: u_part_4
and u_part_6 read VDD_SW 1.38% and 1.34%, u_part_5 and u_part_7 1.87% and
1.90%. We tried two levers on the routed layout of top_route_7, each judged by
sign-off's own ir check (``signoff run ... --only parasitics,power,ir`` at 2
to 4 threads, about 15 minutes a run).

Method
------

- Bumps: the bump map changes only sign-off's feed points, because every
  east bump's pad covers a finger of each of the three nets, so a variant is
  a copy of the map with some bumps on another net, on the unchanged layout.
- M8: flow/obr_top/m8_split.tcl applied to a copy of top_route_7's final
  database (the top routes no signal above M7), checked with
  ``check_power_grid`` on each net, then the same sign-off run with that
  database as the layout.
- Every run read power 332.23 mW. The base map repeated signoff_top_7's
  figures exactly, and a run that by a slip in the variant script got the
  base map again matched them to 0.001%.

Bumps over the east spine
-------------------------

The checkerboard gives the east spine nine VDD bumps, four of them over
u_part_5 and u_part_7: a = (738, 120), b = (838, 120), c = (788, 170) and
d = (888, 170). The east spine's VDD reads at most 0.94%, so those four can
serve the partitions. Drop at the partitions' nodes, in % of 0.7 V:

========================================== ======= ======= ======= =======
variant                                    SW p5   SW p7   VSS p5  VSS p7
========================================== ======= ======= ======= =======
base                                       1.870   1.902   1.891   1.824
V1: a, b, c, d on VDD_SW                   1.597   1.664   1.891   1.824
V2: b, c on VDD_SW; a, d on VSS            1.606   1.673   1.880   1.814
V3: a, b, c, d on VSS                      1.870   1.902   1.768   1.716
V4: a, d on VDD_SW; b, c on VSS            1.828   1.862   1.774   1.722
V5: b, d on VDD_SW; a, c on VSS            1.781   1.716   1.790   1.800
V6: V3, and (688, 170), (638, 120) on SW   1.864   1.898   1.768   1.716
V7: V6, and (588, 170), (538, 120) on SW   1.864   1.898   1.768   1.716
V9: V1, and (838, 220), (788, 70) on VSS   1.966   2.155   1.684   1.610
V10: V1, and (838, 220), (838, 20) on VSS  1.955   1.987   1.688   1.652
V11: V1, and (788, 270), (788, 70) on VSS  1.980   2.149   1.706   1.614
========================================== ======= ======= ======= =======

Bumps b and c carry almost all of the gain for either net, and the spine
bumps over u_part_4 and u_part_6 do nothing for the east end. Every split of
the four left one net at 1.78 to 1.80% (V5 best), and taking partition bumps
from VDD_SW (V9 to V11) costs VDD_SW more than VSS gains. The bump map alone
cannot close both nets with margin, so it stays as it was.

M8 tracks by half
-----------------

M8 carried 45% of the VDD_SW drop and 50% of the VSS drop at the partitions'
nodes (top_ir_4), and a third of its tracks serve no cell: VDD_SW's in the
west, which pdngen trims, and VDD's over the east partitions. The script cuts
each VDD strap over the east partitions in the middle of the boundary
channel and puts its east part on VDD_SW and VSS in turn, and gives each
VDD_SW track west of the channel a strap on VDD and VSS in turn, each part
joined to its net's M7 straps and M9 fingers with pdngen's own V7 and V8
arrays. The spine's VDD straps in the east stay.

::

  [INFO FLW-0945] M8: 24 VDD straps cut at the boundary channel, their east
  parts on VDD_SW and VSS; 31 west parts on the VDD_SW tracks; 2064 vias of
  VDD removed; 2 tracks at the die's edges, which no strap of the new net
  crosses whole, left as they were.
  [INFO PSM-0040] All shapes on net VDD are connected.   (and VDD_SW, VSS)

Expected from the split: half as much M8 again for each net, so about a
third off the M8 share, or 1.90 to about 1.62% (VDD_SW) and 1.89 to about
1.57% (VSS). Measured:

================================= ========= ========= =========
layout of top_route_7             VDD_SW    VSS       VDD
================================= ========= ========= =========
as routed                         1.902%    1.891%    1.992%
with M8 by half                   1.485%    1.481%    2.001%
with M8 by half and V3's bumps    1.485%    1.389%    2.001%
================================= ========= ========= =========

The split did better than expected. VDD at the west partitions fell from
1.55% to 1.22% (u_part_2) and 1.19% (u_part_0). VDD's worst stays at the two
BUFx24 clock buffers in the boundary channel's first row above the spine
(2.00%), and next come two BUFx24 in the control channel (1.80%). Both are
local: the boundary channel now has no rows outside the spine, and each
channel between columns gets a second M5 pair (plan, section Power).

Taken: the M8 split in the floorplan after pdngen (flow/obr_top/m8_split.tcl)
with the bump map unchanged, since VSS has 0.32% left without V3's bumps.

Not run or not checked
----------------------

- DRC on the split grid. The new parts use pdngen's strap width, track
  positions and via arrays, and leave 2 um between the cut ends. Sign-off's
  drc on the routed top with the split is in signoff_top_8.
- Any bump variant together with the channel rows and straps.
