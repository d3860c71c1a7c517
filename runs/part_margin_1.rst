part_margin_1: the partition's margins after the rate changes
=============================================================

rate_eco_1 signed the 1.1 partition off with less margin than 1.0 (setup
+13.1 ps at SS, hold +8.3 ps at FF, IR 0.543%). This run rebuilt the
partition in /work/main (build under /var/cache) from synthesis, on
6f05c56 and the flow commits after it, with four fixes read at their paths.
It is a development run, not a release run.

Fixes
-----

- Setup. The worst path ran from a node queue's entry address through the
  read-return compare and its hit, about 140 loads, into the link stage's
  word. The compare now runs in the issue cycle, where the address had
  348 ps to spare, and four match bits are registered (6f05c56; equivalence
  proved by ``make formal``, Verification 5). The declaration order fix that
  followed gives the same netlist but for source-line attributes, and the
  build's synthesis stamp was renewed by hand after that comparison.
- IR. Rows that start at N1's halo had their first VSS strap 5.3 um in, since
  the strap that overhangs the row end lost its vias (PDN-0195). pdn.tcl
  adds a strap pair inside every row end without both nets within 1.3 um:
  five pairs, and every row end now has both nets within 0.6 um.
- Hold into the L SRAM. The ECO repairs hold to 14 ps (10 before) and setup
  to 25 ps (10 before).
- Clock transition. A leaf more than 12 um from the centre of its registers
  moves onto it in the ECO.

Synthesis and placement
-----------------------

Placement reached 13,032 um2 of cells (12,983 in rate_eco_1), 54% of the
core, with 57,383 standard cells after routing. Detailed routing ended its
rounds at 18,320, 2,658, 1,657, 38, 6, 6 and 0 violations (DRT-0199).

ECO rounds
----------

The first ECO round read setup +29.1 ps and hold -1.0 ps on sign-off's
extraction, and ended with its own estimate at +13.4 ps of hold. Sign-off
of its result (the checks up to mutants, then stopped) read:

================== ============== ============== ================
figure             1.0            round 1        round 2
================== ============== ============== ================
setup, func SS     +22.8 ps       +20.1 ps       +29.2 ps
hold, func FF      +10.1 ps       +3.4 ps        +8.4 ps
clock transition   56.8 ps        61.4 ps (fail) not read
IR, worst rail     0.354% (VSS)   0.36% (VDD)    not read
================== ============== ============== ================

Round 1's hold miss was ``u_hash.h1_addr[7]`` into ``u_h1.u_macro/addr_in[7]``
through three new hold buffers, whose nets the ECO had timed on global
routes. Its setup loss was the H0 read path into ``u_hash.port_wdata``,
launched from a leaf that clocks both hash SRAMs (73 fF, 88 ps at SS). Four
bank-queue registers on ``clkbuf_leaf_43`` read 61.4 ps of clock transition
at TT. Round 2 centred three leaves (13, 43 and 308), moved four row-end
leaves again, repaired setup with 3 buffers and hold with 71, and routed in
4 rounds (419, 35, 12, 0) after holding 10 nets without a usable global
route (the stage's limit was raised from 10 to 40). Its remaining hold miss
was a scan path between two bank-queue registers.

Round 3 moved no clock buffer, so its estimate of every unchanged net was
sign-off's extraction: it read setup +29.2 ps and hold +8.4 ps, exactly
sign-off's figures of round 2, inserted 19 hold buffers, rerouted 38 nets,
and ended at +14.0 ps of hold.

Sign-off
--------

``signoff run signoff/obr_part.toml -j 6`` on the result: SIGNOFF PASS,
29 checks passed, record among them (rc 0).

================== ============== ============== ==============
figure             1.0            rate_eco_1     part_margin_1
================== ============== ============== ==============
setup, func        +22.8 SS       +13.1 SS       +29.2 SS,
                                                 +240.8 TT,
                                                 +303.0 FF
hold, func         +10.1 FF       +8.3 FF        +14.0 FF,
                                                 +22.4 TT,
                                                 +30.1 SS
setup, shift SS    +4.604 ns      +4.608 ns      +4.617 ns
static IR          0.354% (VSS)   0.543% (VSS)   0.364% (VDD),
                                                 0.32% (VSS)
clock transition   56.8 ps        59.9 ps        52.5 ps
port skew, FF      17.4 ps        10.3 ps        10.7 ps
power              39.70 mW       39.89 mW       39.80 mW
cells              49,070 synth.  49,766 synth.  49,708 synth.,
                                                 54,396 placed
routed utilization 56.2%          not read       56.9%
================== ============== ============== ==============

Setup, hold and clock transition are back above 1.0's margins. Static IR
is not: the worst VDD drop, 2.55 mV, lies at two BUFx24 of the clock tree
side by side (``clkbuf_5_9__f_clk_core`` and ``clkbuf_leaf_321_clk_core`` at
(102.2, 23.2) um, in the full-width rows under N1), 1.4 um from a VDD strap.
The row-end straps took the VSS drop from 0.543% to 0.32%.

Mutants on this RTL: survivors 25 (the equivalent mutant of Verification 2)
and 29, new in ``next_filled``; Verification 5 gives the argument that 29
is equivalent in the book, and ``make formal`` fails on it.

What differs from ``make signoff``: the build's synthesis stamp was renewed
by hand (above), and the ECO ran three rounds by hand with the settings of
each commit. ``make signoff`` now runs two rounds, the first with the clock
moves of round 2 and the second with none; that sequence has not run.

Top on these views
------------------

The top was rebuilt from synthesis on the first round's views, with the
tree stage now moving the clock buffers at row ends onto straps (11 moved
in ``cts_post``, none in the ECO). Detailed routing ended its rounds at
11,858, 1,783, 1,284, 37, 6, 4, 4 and 0 violations. The ECO then ran on the
third round's views against sign-off's extraction: it read setup -12.4 ps
and hold +0.4 ps before repair, inserted 183 slew buffers at the new 20%
margin (56 at 10% in rate_eco_1), 66 hold buffers and 15 scan hold buffers,
resized 9 cells and rerouted 617 nets. Its routing stopped twice on pins
without access (DRT-1231, ``u_stage_2.stage_out[270]/SI`` and
``u_return_1.stage_out[78]/SE``), and the third attempt ended its 20 rounds
at 361 violations (152 metal spacing, 116 cut spacing, 57 shorts, mostly on
M1, M2 and V5, spread over the die). The stage took the result on to the
finishing stage, so this top layout is not clean. The cause has not been
read further; the slew buffers tripled against rate_eco_1 are the first
suspect.

``signoff run signoff/obr_top.toml -j 12 --only
parasitics,slack,electrical,clocks,corners --out build/signoff/top_check``
on that layout: slack, corners and clocks pass; electrical fails only
because nothing fails any more under the two slew rows that rate_eco_1 had
put in pending, and those rows are removed. Setup is +6.7 ps at SS
(``u_stage_3.stage_out[27]`` into ``u_part_5/cfg_wdata[27]``) and hold
+8.1 ps at FF (``u_part_0/upd_data[45]`` into ``u_return_1.stage_out[50]``),
both under 1.0's +22.2 and +10.1 ps; clock transition 51.3 ps, port skew
30.1 ps. Routing, drc and the other checks were not run on this top, and
its 361 router violations rule it out as a release layout.

Flat timing (``make flat-timing`` with the partial run's top netlist and
extraction, and the partition's sign-off netlist and extraction) passes in
func and shift at SS and FF, on this unclean top:

============= ============================= =============================
mode, corner  worst in the partitions       worst in the top
============= ============================= =============================
func SS setup +29.2 ps (u_own.match[3])     +9.3 ps (feed 0 entry_q[213])
func FF hold  +14.0 ps (u_hash.stash_way)   +9.4 ps (merge 0 entry_q[63])
shift FF hold +14.0 ps                      +9.4 ps
============= ============================= =============================

The partitions' flat hold now equals their own sign-off figure (+14.0 ps).
1.0's flat worst, +4.4 ps at ``u_part_2``'s reset register, is no longer
the worst: every partition hold path, the reset registers included,
reads at least +14.0 ps here.
