Partition placement 1: the 190 x 95 um outline is too small
============================================================

The first run of ``obr_part`` through placement used the partition RTL as it
stood, with the floorplan of the plan (section Floorplan, Partition): a
190 x 95 um outline, the five SRAM columns flush with the north edge, pins on
M5 along the south edge, scan flops swapped in after the floorplan and four
chains stitched after the first global placement.

Synthesis gave far more logic than the plan's estimate::

     67040 1.45E+04 cells
      8405 2.45E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\obr_part': 14462.546180

Of the 67,040 cells, 6,057 are the BUFx2 that ABC adds, which global placement
removes again. The flops fall to the units as follows.

=============== ======
unit            flops
=============== ======
``u_own``       3,085
``u_book``      2,272
``u_hash``      1,476
``u_ingress``   771
``u_cfg``       708
``u_freelist``  78
``u_init``      11
=============== ======

With scan flops and taps the floorplan reached 86%, and global placement could
not spread the cells::

  [INFO GPL-0019] Utilization:                    95.382 %
  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
  [INFO GPL-1007]     - For 90% usage of free space: 1.0598

We stopped the run after 25 minutes in global placement, with the overflow
still at 0.63.

Cause
-----

The standard cells take 8,900 um2 after scan, against the 3,250 um2 that the
plan derived from 24,000 cells. The SRAMs alone fill 35% of the 190 x 95 um
core, so no placement density leaves room for this logic.

Fix
---

The plan lets the outline follow the measured area. At 54% (cells, taps and
SRAMs over the core) and 2:1, the measured area needs about 28,700 um2, so the
die is now 240 x 120 um, with the core inset by a row at the north and south
edges. The SRAM columns keep their order and channel widths and stay flush
with the north edge, which leaves a 35 um band of rows along the pin edge.
This changes the top: at 240 x 120 um the plan's die becomes 1,006 x 310 um.

=============================== ============= ==============
figure                          190 x 95 um   240 x 120 um
=============================== ============= ==============
utilization after taps          86%           53%
global placement                not finished  finished
placed utilization              -             54.0%
=============================== ============= ==============

Not checked in this run: timing, since placement did not finish.
