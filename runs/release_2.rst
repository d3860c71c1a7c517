Release 2: make signoff of 84d8963 from a clean checkout
========================================================

``make signoff SIGNOFF_CORES=8`` ran on a fresh clone of 84d8963 with an
empty build folder, on a new machine (release_1's build folder was lost
with the old one before its top half ended). This is the first run of the
recipe of a4102ea: after the partition's final views, the partition's
sign-off run goes beside the top's flow, and the top's sign-off run starts
once both have ended. No other work ran on the machine until the
partition's sign-off run had ended.

Partition half
--------------

From the empty build folder to the partition's final views took 1 hour
29 minutes (18:41 to 20:10 UTC). The ECO stage met a pin without access (DRT-1231, at
``u_hash.next_op[134]$_DFFE_PP_/SE``) in its first detailed routing and
routed again with the 72 nets around it cleared, as it did in release_1.
The partition's sign-off run took 13 minutes. Its verdict, read from the
make's log and from report.json::

  SIGNOFF PASS obr_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

========================= ================ ================
figure                    release_1        release_2
========================= ================ ================
setup, func SS            +22.8 ps         +22.8 ps
setup, func TT / FF       --               +239.4 / +279.7 ps
hold, func FF             +10.1 ps         +10.1 ps
hold, func TT / SS        --               +20.7 / +35.3 ps
shift setup, SS           --               +4.604 ns
power                     39.704 mW        39.704 mW
static IR                 --               0.354% (2.48 mV)
wire length               358,340 um       358,342 um
cell area                 7,078.6 um2      7,078.6 um2
synthesized cells         49,070           49,070
placed cells              --               51,934
drc                       0, 49 windows    0, 49 windows
clock transition          --               56.8 ps
========================= ================ ================

The lock check is not applicable in the clone, which has no locked files
beside it. ``signoff run signoff/obr_part.toml --release -j 6`` then ran in
the project's folder on the same build (its log in
build/signoff/obr_part_release)::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS obr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top half
--------

The top's flow started when the partition's views were written and ran
beside the partition's sign-off run, and reached its final database in
66 minutes (20:10 to 21:16 UTC). The tree stage moved 85 distant sinks
to nearer leaves and gave one far sink a buffer of its own
(``g_feed[0].u_feed_steer.read_pointer_q``, 66 um from its leaf), and the
scan hold step buffered 2,148 scan inputs in four rounds. Global routing
ended with no overflow on any layer (916,990 um, 12 min 38 s). Detailed
routing ended its eight rounds at 11,168, 1,839, 1,090, 17, 2, 1, 1 and 0
violations, in 37 minutes at 8 threads (94 minutes in release_1, beside
another run). These are the router's count at the end of each round
(DRT-0199, "Number of violations"), as every record quotes them. This top
was built from the same inputs as release_1's, whose log gave the counts;
the router is deterministic at a pinned thread count, and its global route
(916,990 um) and tree repairs came out the same. The 8,028, 1,717, 1,046
and so on that this record gave before were the last progress line of each
round ("Completing 100% with N violations"), which the router prints ahead
of its end-of-round count. In part_route_4 the two read 12,494 and
18,351 in the first round.

The ECO stage (one round, 21:17 to 21:53 UTC) read sign-off's extraction
of the routed top: worst setup +9.1 ps and hold +2.7 ps before repair. It
inserted 61 buffers on 65 slew misses, resized 24 cells (22 of them Vt
swaps) on 179 setup endpoints under its 25 ps margin, inserted 63 hold
buffers on 74 endpoints under its 10 ps margin, moved 8 clock buffers at
row ends onto their straps, and cleared the wires of 330 nets. Its detailed
routing went through 2,644, 115, 74, 2, 2 and 0 violations. On the
placement estimates it then read setup +7.7 ps, hold -58.4 ps and seven
clock leaf inputs of up to 341 ps of slew; sign-off's extraction of the
result read none of these as misses (below), as in top_route_8, where the
placement estimates overstate the long clock and return nets.

The top's sign-off run started at 21:54 and took 52 minutes, most of them
in drc (3,159 s into the run when drc ended). Its verdict, from the make's log and report.json::

  SIGNOFF PASS obr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

================================ ===================================================
figure                           release_2 (sign-off's extraction, after the ECO)
================================ ===================================================
setup, func                      +22.2 ps SS, +167.6 TT, +242.7 FF; TNS 0
hold, func                       +10.1 ps FF, +22.7 TT, +39.4 SS
setup, shift                     +3.162 ns SS, +3.679 TT, +3.942 FF
port skew, clk_core, func        20.1 ps SS, 18.6 TT, 22.5 FF, against 55.6; 0 of 1,204 over
clock transition, TT             34.8 ps worst of 4,704 clock pins, against 60
slew                             0 pins over at any corner; worst 313.5 ps (SS) against 320
capacitance                      0 pins over; worst 4.4 fF against 23.04
static IR at the workload        VDD_SW 1.485%, VDD 1.224%, VSS 1.481%, against 1.8
routing                          0 opens of 31,508 nets, 0 shorts, 0 rule violations
drc                              0 markers judged, on 540 of 2,697 windows
lvs                              passes (metal and vias traced to the cells' pins)
die area                         268,540 um2 (926 x 290 um), goal met
cells                            22,041 synthesized, 30,005 placed at the top
power                            332.28 mW, 317.63 of it in the eight partitions
coverage                         99.94% lines, 99.46% branches
mutants                          90% of all, 85% of control; survivors 14, 19, 25, 97, 105, 109
================================ ===================================================

The record check compared 21 figures with runs/signoff.csv and passed.
``signoff run signoff/obr_top.toml --release -j 7`` ran in the project's
folder on the same build, beside the make's sign-off run (its log in
build/signoff/obr_top_release)::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS obr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
--------------

``make handoff`` ran in the clone on the release build after the top's
sign-off run (66 s)::

  HANDOFF obr_part: SPEF from sign-off's extraction in build/signoff/obr_part/parasitics
  HANDOFF obr_top: SPEF from sign-off's extraction in build/signoff/obr_top/parasitics
  HANDOFF gds: build/handoff/gds/obr_top.gds, 250 cells, top obr_top, obr_part with 574040 shapes and 203 child cells, 8 instances
  HANDOFF obr_top: slow views written in 24 s
  HANDOFF obr_top: typical views written in 19 s
  HANDOFF obr_top: fast views written in 18 s
  HANDOFF PASS: 22 files in build/handoff, listed in build/handoff/MANIFEST.txt

The manifest names commit 84d8963 with no tracked file changed. The three
SPEF files of each level are the same file: sign-off's extraction uses one
set of RC rules for the slow and the fast corner (its note in the corners
check). The views are not committed.

Own checks
----------

The own checks ran after the top's sign-off run (22:46 to 23:50 UTC). Each
target's status line, from build/signoff/status/own.txt::

  PASS phys-activity-part
  PASS phys-activity-top
  PASS phys
  PASS scan-sim
  PASS fourstate
  PASS netsim
  PASS phys-selftest
  PASS scan-sim-selftest
  PASS fourstate-selftest
  PASS netsim-selftest
  PASS signoff obr_part
  PASS signoff obr_top

phys (the project's own scripts, on the final databases and the flow's
extraction; the lines of clk_apb and of the partition's clock are left out
here)::

  PASS utilization 54.13% cells, taps and macros over the core (37.73% of the core less macros), within 53.5% to 54.5%
  PASS slvt partition 7.89% of 51934 cells (6.45% of cell area), at most 32%
  PASS slvt top 0.00% of 30005 cells (0.00% of cell area), at most 32%
  PASS slvt chip 7.36% of 445477 cells (6.01% of cell area), at most 32%
  PASS clock slow clk_core: register latency 0.884 to 1.010 ns, skew 0.126 ns (no budget in the specification)
  PASS clock fast clk_core: register latency 0.512 to 0.611 ns, skew 0.099 ns (no budget in the specification)
  PASS ir VDD 0.336% (2.3 mV) at the workload, 0.420% at 1.25 times, within the budget of 0.75%
  PASS ir VDD 1.123% (7.9 mV) at the workload, 1.404% at 1.25 times, within the budget of 2.25%
  PASS ir VDD_SW 1.411% (9.9 mV) at the workload, 1.763% at 1.25 times, within the budget of 2.25%
  PASS flat func slow: WNS 0.0 ps, TNS 0.0 ps, worst hold 35.3 ps, hold TNS 0.0 ps
  PASS flat func fast: WNS 0.0 ps, TNS 0.0 ps, worst hold 4.4 ps, hold TNS 0.0 ps
  PASS flat shift slow: WNS 0.0 ps, TNS 0.0 ps, worst hold 35.3 ps, hold TNS 0.0 ps
  PASS flat shift fast: WNS 0.0 ps, TNS 0.0 ps, worst hold 10.1 ps, hold TNS 0.0 ps

WNS there is the worst negative slack, 0 when every path is met. Flat timing, worst endpoints (build/phys/flat/func.*.log):

========== ============================================ ===========================================
corner     partitions                                   top
========== ============================================ ===========================================
SS setup   +22.8 ps, u_part_5/u_hash.port_wdata[101]    +44.1 ps, u_stage_1.stage_out[310]
SS hold    +35.3 ps, u_part_0 level queue entry (SI)    +60.3 ps, u_apb_reset_sync.rst_out_n
FF hold    +4.4 ps, u_part_2/rst_q                      +23.1 ps, u_apb_reset_sync.rst_out_n
========== ============================================ ===========================================

The flat hold at u_part_2's reset register is 5.7 ps under the partition's
own sign-off figure (+10.1 ps), inside the 4 to 6 ps by which a block's hold
reads worse in flat timing than alone, and it is met.

scan-sim: the partition's 4 chains (6,964 flops) and the routed top's 36
chains (4,592 top flops and 6,964 in each partition) shift with 0
mismatches, with VDD_SW on (PWR_STATUS 00000f2b) and with it off
(00000050). fourstate: the RTL passes at both levels. netsim: on the
release's final netlists, 32,560 always-on registers, 16 clock gate pins,
205 output bits and 404 clamps were known in each of 2,215 clk_core cycles,
1,211 of them with the clamps on; after power-up all 27,856 registers of
u_part_4 to u_part_7 were known after their first clock edges, and traffic
on all eight venues matched the model (72 feed and 20 own transfers, 44
updates). Each self-test saw its bad input fail: the netlist with clamp
g_venue[5].g_east.g_clamp[0] bypassed showed unknowns in 1,179 of 1,179
cycles with the clamps on.

The make target's exit status
-----------------------------

``make signoff`` itself ended with ``make: *** [mk/signoff.mk:14: signoff]
Error 1``, although every status line above reads PASS. The recipe appended
the whole output of each own target to own.txt, and its last step failed on
any line holding FAIL: the self-tests print such lines for the bad inputs
they must reject (all 22 FAIL lines of own.txt lie in the sections of
phys-selftest, scan-sim-selftest, fourstate-selftest and netsim-selftest).
c2d507d writes each target's output to a log of its own and has the verdict
read only the status lines (signoff-verdict). On release_2's status lines
it exits 0; on the release's own.txt as written, with one step set to FAIL,
and with top.txt missing, it fails. The own-check loop of c2d507d then ran
again on the release build (``make -o signoff-top signoff-own`` and
``make signoff-verdict`` with their own status folder, 23:52 to 00:56 UTC):
every target wrote PASS, its output went to the target's log, and
signoff-verdict exited 0. A full ``make signoff`` of c2d507d from a clean
checkout has not run.

One more weakness of the recipe, seen while doing this: ``make -n`` still
runs the recipe lines that name ``$(MAKE)``, so a dry run of signoff-own
writes PASS lines for targets that only printed their commands. A real
``make signoff`` empties the status folder first (signoff-part-views), so
those lines do not reach its verdict, but ``make signoff-verdict`` on its
own would read them.
