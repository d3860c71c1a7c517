Top IR 2: where the top's static drop comes from
=================================================

Sign-off read VDD_SW 3.26%, VDD 2.97% and VSS 3.41% on the top at the
workload, against 1.8% (signoff_top_1). This study looks for the cause on
the top's floorplan database of 0962f4f (grid built, partitions placed), with
each partition drawing 39.7 mW at 0.7 V, the bump map's feed points as
sources, and openroad's analyze_power_grid (4 threads). No repository file
was changed by it, and neither sign-off, DRC nor any flow step after the
floorplan was run on its variants.

Baseline
--------

Our driver reproduced sign-off within about 6%:

======= ========= ======
net     sign-off  ours
======= ========= ======
VDD_SW  3.26%     3.08%
VDD     2.97%     2.86%
VSS     3.41%     3.23%
======= ========= ======

Two edits were needed before the solver ran on the floorplan database: the
M1 rails of the row below the partitions and the tie cells in it join
nothing and stop the connectivity check (PSM-0069), so they were deleted in
the study's copy.

Cause
-----

The solver takes each partition as one node at its centre, tied to the
middle of every M6 supply pin, so a partition's whole 56.7 mA enters at its
vertical centre line. The current reaches it sideways along the partition's
own M6 pins (1.32 ohm/um) and along the top's M8. Splitting the solver's
network by element (dumped with write_pg_spice and solved again, which
matches analyze_power_grid to 0.01 mV) gave, for VDD_SW:

============ ======= ====================
element      share   of the 21.2 mV mean
============ ======= ====================
M6 pins      45%     9.45 mV
M8 mesh      24%     5.13 mV
M9 fingers   12%     2.64 mV
M7 straps    10%     2.05 mV
V7 (M7-M8)   4%      0.85 mV
V8 (M8-M9)   4%      0.76 mV
V6 (M6-M7)   1%      0.29 mV
============ ======= ====================

- With M7, M8, M9 and every via made ideal, VDD_SW still drops 1.13%, from
  the partition's M6 pins alone.
- Along a pin of u_part_5 the M7 nodes sit 1.3 to 3 mV down over most of
  the partition and rise to 17.5 mV only within 10 um of its centre line.
- Spread evenly over each partition's M6 pin crossings instead, the same
  load drops 1.31% at worst (0.72% mean), mostly in M9 and M8.
- The spreading from a bump into M9 is minor: eight feed rows across the
  16 um pad in place of three moved VDD_SW from 3.08% to 3.02%.

M7, M8 and M9 are already at the deck's widest (0.544, 2.0 and 2.0 um), so a
better grid has to come from where the straps sit and from the via count.

Variants
--------

================================================ ======= ======= =======
variant                                          VDD_SW  VDD     VSS
================================================ ======= ======= =======
V0 the grid of pdn.tcl                           3.08%   2.86%   3.23%
V1 V7 and V8 arrays fill each crossing           2.59%   2.36%   2.65%
V2 M7 pitch 11.047 um, straps beside each        2.63%   2.19%   2.65%
partition's centre line
V3 V1 and V2                                     2.08%   1.66%   2.06%
================================================ ======= ======= =======

V1 drops the 4 by 4 cap on the V7 and V8 arrays and gives V7 a cut pitch of
0.078 um. The larger arrays have not been checked by DRC. V2 suits the
solver's single centre node more than it suits the chip (1.20% against
1.31% with the load spread), so V1 is the change worth making. Neither
reaches 1.8% with the partition's own 0.65% on top; making the east spine's
VDD bumps VDD_SW would give about 1.83% on VDD_SW with V3, and more M8 for
each net needs a grid split by region.

Left open
---------

- The top runs of this pass keep the grid of pdn.tcl. V1 is the next grid
  change, checked by DRC first.
- Whether the partition's load belongs at one node is the solver's model;
  with it, the partition's own M6 pins take 1.13% of the 1.8% before the
  top's grid carries any current.
