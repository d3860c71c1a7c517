Top route 3: rebuilt on the partition's final views, routed clean
=================================================================

This run takes the top from synthesis to GDS on the frozen RTL, with the
flows of 0962f4f to d19e960, placed on the partition's final views (the LEF
and one Liberty view a corner of part_route_2's final database). The
partition of part_eco_1 replaced that one before the finishing stage; its
LEF is the same file, byte for byte, and its GDS is the one merged. Threads:
4, and 8 for global and detailed routing.

What changed
------------

- Placement: the port registers (feed and own-order skid entries, the
  update 1 port register) take the first 90 um of the spine from the west
  edge, and merge 0 the next 90 um. In top_route_2 all of them shared 80 um,
  which held up to 49% of its area in cells, and 2,659 of the 3,057 routing
  violations lay there. The densest 10 um of the spine now holds 29%.
- test_mode is left free in the flow SDC like scan_en. Under case analysis
  it had no port buffer and no repair, and its 84 loads saw 0.9 ns of
  transition at sign-off.
- Scan chain 35, which holds the clk_apb registers, is budgeted against
  clk_apb in the functional SDC as well.
- Clock tree: the tree builder's own clustering in place of 20 sinks within
  25 um. On top_route_2's placed database that gave 182 leaves against 232,
  8 of them over 50 um across against 16.
- One leaf at the west end (22 registers at x 5 to 48 um) was fed by the
  tree builder from a branch buffer 436 um east, through three repair
  buffers, and clocked 340 ps after its neighbours. The tree stage now moves
  a leaf whose branch buffer lies over 120 um away to the nearest branch
  buffer::

    [INFO FLW-0917] Leaf clkbuf_leaf_187_clk_core_regs moves from clkbuf_4_14__f_clk_core_regs (436 um) to clkbuf_4_0__f_clk_core_regs (81 um).

- Global routing repairs slew and setup on its own estimates. Its hold
  repair spent over 130 rounds on one endpoint at -2.3 ps without gain, and
  ``-max_iterations`` did not bound it, so that stage repairs setup only.
- Detailed routing runs to 15 rounds at most.

Stages
------

======================== ============================================
stage                    result
======================== ============================================
scan                     4,608 flops replaced by SDFH, 96 left plain
anchors                  1,119 port registers, 722 merge 0, 548
                         stage 1, 465 stage 2, 364 stage 3 registers
tree (estimates)         setup +20.9 ps, hold -23.9 ps
global routing           overflow 9 (3 on M2, 1 on M6); setup +12.4
                         ps after repair (596 endpoints repaired)
detailed routing         11,247, 1,768, 1,653, 518, 219, 59, 16, 4,
                         4, 0 violations (89 minutes at 8 threads)
finishing                final database, SPEF and GDS; the final
                         report's IR analysis was left out
                         (PWR_NETS_VOLTAGES and GND_NETS_VOLTAGES empty)
======================== ============================================

Hold repair after the tree stopped at -23.9 ps (RSZ-0064, 23 buffers), at
scan inputs of the west port registers. Hold is repaired again only by the
ECO stage, which did not run on this layout.

Against top_route_2
-------------------

============================ ============== ==============
figure                       top_route_2    top_route_3
============================ ============== ==============
partition views              tree stage     final
setup after the tree (est.)  +20.4 ps       +20.9 ps
hold after the tree (est.)   -66.3 ps       -23.9 ps
global route overflow        0              9
detailed route violations    3,057 (2       0 (10 rounds)
                             rounds)
scan flops                   4,608          4,608
GDS                          yes            yes
============================ ============== ==============

The picture (runs/obr_top_route.png, written by flow/obr_top/image_route.tcl)
shows the signal wiring of the spine's west 300 um.

ECO attempt
-----------

The ECO stage (flow/obr_part/eco.tcl of ac827c2, 6 threads) ran on a copy of
this layout against signoff_top_2's extraction. Before repair it read setup
-48.0 ps and hold -49.1 ps. repair_design found 353 slew violations with its
10% margin (94 buffers on 207 nets, 147 cells resized), setup repair closed
45 endpoints (+10.4 ps on global-route estimates) and hold repair ended at
+8.5 ps; 1,197 nets lost their wires. Two earlier tries stopped, one in
incremental global routing after buffer removal (GRT-0013), one in
legalization of repair buffers over a partition (DPL-0036); the stage now
keeps buffers and uses the top's legalizer reach. Detailed routing stopped
once on an SE pin without access (DRT-1231), freed 57 nets around it, and
was at 4,996 violations halfway through its first round after 20 minutes
when it was stopped to leave the machine to the top's sign-off run. No ECO
layout of the top exists yet.

Left open
---------

- The top's ECO: routing its 1,254 changed nets.
- The grid is that of pdn.tcl; top_ir_2 gives the next change.
