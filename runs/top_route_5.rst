Top route 5: a clock branch for the port registers, input hold beside the registers, and the ECO
==================================================================================================

This run takes the top from floorplan to GDS with the flows of da25a1e, on
the partition's final views of signoff_part_4, and then through the ECO
stage with the stage's script of 85f2546 (the stray clock sinks added).
Threads: 4, and 10 for detailed routing and finishing; the ECO ran with 6.

Cause
-----

signoff_top_4 failed at the west edge. The tree builder's H-tree over the
whole spine gave the port registers branch buffers that drove up to 24
leaves over 100 um, so their arrivals spread over 81 ps at SS (port skew up
to 88.6 ps against 55.6). The registers late at FF needed up to 138 ps of
extra delay on their inputs, and hold repair put 1,131 buffers on the input
nets within 12 um of the 716 west pins, where detailed routing did not
converge (256 violations after 15 rounds).

Two further faults came from reading the command's reports: the well check
counted 475 untapped wells in each of the eight partitions, because the top
placed the RVT tap cell while the partitions are tapped with the LVT one (a
recount that takes the LVT tap as a tap found none), and the venue enable
and the taps' partition reset registers were scanned, against the plan.

What changed
------------

Each change was run first on a copy of the placed top through the tree stage.

- Port branch: the 1,204 port registers hang on a net of their own from a
  root buffer at their centroid, so the tree builder gives them an H-tree of
  their own within their 90 x 60 um. The builder balanced the branch root
  against the partitions' insertion delay, which left the branch 27.6 ps
  before the mean of the top's registers at SS; one buffer ahead of the root
  brought it to 3.4 ps (FLW-0921).
- A register over 30 um from its leaf buffer moves to the nearest leaf of
  its tree (85 moved; one leaf of merge 1 had also clocked an enable
  register 166 um away).
- Input hold: 1,822 hold cells (HB1xp67, HB4xp67) in four rounds at the
  tree stage and 153 at global routing, each beside its register on the
  gate input where the short path enters, ahead of the resizer's hold
  repair. Put on the D pins instead, the cells also delayed the skid
  entries' enable decode, and setup at the tree stage fell to -215 ps before
  repair (-39.4 ps after).
- The port registers start 20 um east of the partitions' west edge.
- Grid: the M7 pitch puts a strap group on every partition's centre line,
  and the V7 and V8 arrays fill each crossing (top_ir_3).
- The top places the LVT tap cell; the venue enable register and the taps'
  partition reset registers stay out of the chains (112 plain registers).

Stages
------

======================== ==============================================
stage                    result
======================== ==============================================
scan                     4,592 flops in chains 32 to 34 (1,504, 1,504,
                         1,503) and 35 (81, clk_apb); 112 plain
anchors                  1,184 port registers, 657 merge 0, 548 stage 1,
                         465 stage 2, 364 stage 3
tree (estimates)         port branch 62 leaves; 2,230 scan hold buffers,
                         1,822 port hold cells; setup +17.6 ps, hold
                         +15.1 ps after repair, TNS 0
tree, clock arrival      port registers 946.7 to 977.5 ps at SS, 711.1 to
(own script)             736.4 at TT, 571.6 to 593.5 at FF; within 22 ps
                         of the mean of the top's registers at every corner
global routing           overflow 0 after 18 extra rounds; setup +20.0 ps,
                         hold -0.8 ps on one endpoint; 153 port hold
                         cells, 11 scan hold buffers
detailed routing         11,863, 1,616, 1,139, 43, 2, 2, 0 violations:
                         converged in 7 rounds, 49 minutes at 10 threads
finishing                flow's extraction: setup -6.6 ps (TNS -9.8 ps),
                         hold +3.4 ps; 34,121 cells
ECO (sign-off's SPEF)    before: setup -6.6 ps, hold -2.2 ps; 2 stray
                         clock sinks moved and 2 repair buffers removed;
                         221 slew violations repaired (31 buffers, 97
                         resized); 98 hold buffers on 117 endpoints; 463
                         nets rerouted, 3,268, 167, 135, 0 violations
ECO finishing            flow's extraction: setup +11.9 ps, hold +14.1
                         ps, TNS 0; 34,249 cells
======================== ==============================================

Within 10 um of the partitions' west edge the routed layout holds 103 input
buffers, 130 output buffers and 8 other cells, and no hold cell; 100 port
hold cells stand between 10 and 20 um, 677 between 20 and 40.

The layout picture of the die is runs/obr_top_route_die.png, and the west
spine's wiring runs/obr_top_route.png.

Left open
---------

- Sign-off of this layout: signoff_top_5 (before the ECO) and signoff_top_6
  (after it).
- The clamp inputs: the probe of the netlist simulation counted always-on
  buffers on clamp inputs of top_route_4; this layout predates the
  dont-touch of 293c433, which a trial run through global routing took
  without new slew or timing misses.
