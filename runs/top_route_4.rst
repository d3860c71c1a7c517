Top route 4: scan input hold, scan port buffers and a second slew pass
=====================================================================

This run takes the top from synthesis to GDS with the flows of d854b2a, on
the partition's final views of signoff_part_4 (the partition rebuilt on a
new machine, which repeated part_eco_1 exactly). Threads: 4, and 10 for
detailed routing and finishing.

What changed
------------

The changes were first run on a trial through global routing, on views of
the partition's tree stage, in a build folder of its own.

- Hold repair after the tree stalled for 1,800 rounds on one scan input of
  merge 0 (-40.5 ps on the trial) and never reached the input ports' paths,
  which it left at -9 ps. Scan inputs now come first: each one under 30 ps
  gets a BUFx2 in front of that pin alone, up to four rounds
  (flow/obr_top/scan_hold.tcl). Scan paths have over a nanosecond of setup
  slack, so this costs no setup. Hold repair then ran down to one endpoint.
- A hold margin of 30 ps was also tried on the trial. It put up to ten hold
  buffers (330 ps at SS) on input port paths, and setup at global routing
  then missed by 62 ps, so the margin stays at 15 ps.
- Each scan_in port gets a buffer after the chains are stitched, since
  port buffering runs before the chains exist. In signoff_top_2 the first
  flop of chain 35 was driven by its port alone.
- Merge 0's output registers, which drive the update 0 port, are anchored
  with the port registers in the first 90 um of the spine.
- Global routing repairs slew and capacitance with a 20% margin, and once
  more after the cells that repair added are legalized. Scan inputs are
  held to 20 ps there as well.

Stages
------

======================== ==============================================
stage                    result
======================== ==============================================
scan                     4,608 flops in chains 32 to 34 (1,509 each)
                         and 35 (81, clk_apb)
anchors                  1,184 port registers, 657 merge 0, 548 stage 1,
                         465 stage 2, 364 stage 3 registers
placement                setup +43.3 ps, hold +15.3 ps (ideal clocks)
tree (estimates)         2,579 scan hold buffers (1,939, 468, 139, 33);
                         hold repair on 1,108 endpoints down to -4.5 ps
                         at one (g_feed[0] feed_ready); setup +21.6 ps
global routing           overflow 0; setup repair on 376 endpoints to
                         +20.9 ps; 512 then 324 slew violations found
                         with the 20% margin; 70 scan hold buffers;
                         hold -50.4 ps, 576 endpoints (not repaired)
detailed routing         12,870, 2,689, 2,674, 1,209, 931, 774, 731,
                         708, 607, 561, 498, 407, 295, 290, 256
                         violations; bounded at 15 rounds (89 minutes
                         at 10 threads)
finishing                final database, SPEF and GDS
======================== ==============================================

Detailed routing did not converge. All 256 violations that it left (123
end-of-line keep-outs, 65 shorts, 34 end-of-line spacings, mostly on M2 to
M4) lie in one box of 3.5 by 11 um at the west edge (x 6.8 to 10.3 um, y 154
to 165 um), among the feed port pins. The placed database has 1,131 hold
buffers, 189 input port buffers and 139 feed registers within 12 um of the
west edge between y 135 and 185 um: hold repair after the tree put up to
ten buffers on each input port's net right at its pin, to cover the input
ports' hold (-86.1 ps on 1,108 endpoints before repair, on the tree's
estimate).

The input ports' hold comes from the tree. The port budgets count from the
mean clock arrival at the port registers, and the west end's branch buffers
drive up to 24 leaves each over 100 um (clkbuf_4_0__f: 100.5 fF, 74.7 ps
of wire to clkbuf_leaf_8, 226 ps of transition at FF). Registers behind
those wires arrive late against the mean at FF, where wire delay is a large
share, and early at SS, where cell delay dominates. On global-route
estimates g_feed[1]'s entry 247 is clocked 157 ps after the reference at
FF; on the trial's placement estimates a feed register was 100 ps late at
FF and 65 ps early at SS. Their input paths then
need delay for hold at FF that setup at SS cannot spare. A trial that put
the delay in front of the registers' D pins instead of at the pins needed
6,056 buffers (up to ten rounds) and left setup repair at -19 ps on 1,097
input endpoints, so it was not taken. The fix belongs in the tree: west
branches of at most about 12 leaves with short wires to them.

Hold after global routing read -50.4 ps on 576 endpoints, which this stage
does not repair. Setup read +20.9 ps.

ECO attempt
-----------

The ECO stage (``make top-eco``, 6 threads) ran on a copy of this layout
against signoff_top_4's extraction, beside that sign-off run. It read setup
+25.1 ps and hold -56.5 ps with its 10 ps margins. repair_design found 226
slew violations (41 buffers on 150 nets, 76 cells resized). Hold repair
stalled at g_feed[1]'s entry 247 at -53.3 ps with TNS down from -7,213 to
-2,295 ps (RSZ-0064): the same input port that sign-off reports, where
setup at SS leaves no room for more delay. 1,241 nets lost their wires, and
detailed routing went through 8,198, 1,923, 1,782, 1,460, 1,405 and 1,341
violations in 75 minutes. It was stopped there, since it was not
converging and the session's time was running out. No ECO layout of the
top exists.

Left open
---------

- The tree's west branches, which set the port skew and the input ports'
  hold; with them, the hold buffers at the west feed pins and the routing
  that did not converge there.
- The top's ECO, which cannot close the input ports' hold until the tree
  changes.
- The 110 slew misses at SS.
