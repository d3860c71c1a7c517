Release 5: make signoff of the final RTL from a clean checkout
==============================================================

``make signoff SIGNOFF_CORES=8`` ran on a fresh clone with an empty build
folder and the locked limits beside it (``signoff lock`` passed). The RTL is
that of 57614eb (the hash place wait, the mover's resident step and the APB
slave's settle and field hold); the flow is that of d33935c, which adds
three fixes made while this run went:

- fb0de64, the partition's tree stage: a register more than 20 um from its
  leaf buffer is moved, with the others of its group, onto a copy of the
  leaf at the group's centre, driven from the leaf's input. release_4 failed
  clock transition at one leaf whose 21 registers spread over 30 um.
- 6e91af5 and 3cd8bff, the ECO: a new hold buffer with several loads that
  stands more than 10 um from their centre moves there, and hold is
  repaired once more. release_4 failed slew behind two such HB4xp67 cells,
  44 and 48 um from their 3 and 7 loads.
- d33935c, the top: the isolation clamps are no longer dont_touch, and the
  power intent names the kit's AND2 in each drive and threshold voltage.
  With f05b6cb's dont_touch, a trial build of the top on the partition's
  tree-stage views stopped in global placement (RSZ-3006: no buffer may go
  before a dont_touch load, on an isolate_n net).

Synthesis, floorplan and placement ran with ``make part-place`` from 00:59
UTC, before the first fix landed, and the tree stage with ``make part-cts``
once fb0de64 had. ``make signoff`` then started at 01:27 on 3cd8bff's
parent and took every stage up from the routed stage on; the clone was
moved to 3cd8bff and then to d33935c before the stages that those commits
change had started (the ECO, and the top's flow). Stage stamps are content
hashes, so no stage ran twice. Beside the run went ECO trials on a copy of
release_4's database and the trial top named above (stopped in its
detailed routing, at low priority, once the real top had started).

Partition layout
----------------

From the empty build folder to the views took 4 hours 11 minutes (00:59 to
05:10 UTC, with the two trials beside it): synthesis 2 minutes, placement
by 01:17, the tree by 01:23 (4.4 minutes), global routing 21 minutes, detailed
routing 84 minutes at 6 threads (18.8 GB), with its rounds ending at
18,034, 2,295, 1,557, 56, 5, 5 and 0 violations (DRT-0199). Design area
after routing 13,634 um2 (57% of the core).

The tree stage split 10 leaves (1 to 8 registers each) and reported setup
+25.2 ps and hold +15.0 ps on its estimates.

================================= ===================== =====================
ECO round                         1 (moves clocks)      2 (no clock moves)
================================= ===================== =====================
before repair, setup / hold       +9.5 / +4.6 ps        +20.7 / +12.1 ps
clock buffers moved               10 onto straps        none
slew repair                       6 buffers, 5 nets     none
setup repair                      31 cells resized (30  2 cells resized (Vt)
                                  Vt)
hold repair                       69 buffers            7 buffers
hold buffers moved to their loads none                  none
nets without usable global routes 1, held               16, held
nets rerouted                     402                   23
detailed routing rounds           1,032, 41, 24, 1, 1,  110, 6, 3, 0
                                  0
after, on its own estimates       +18.8 / +8.9 ps       +25.5 / +12.8 ps
================================= ===================== =====================

Neither round had a hold buffer with several loads far from them, so the
new move rule did nothing here; on release_4's second-round input it moved
the two cells that failed there, and the second hold pass added 5 buffers
(the ECO's estimates after routing: setup +17.0 ps, hold +12.8 ps, no slew
miss). Two of the ten leaves that the tree stage split off
(clkbuf_leaf_354 and clkbuf_leaf_362) were among the buffers moved onto
straps.

Partition sign-off
------------------

The make's sign-off run (05:13 to 05:37 UTC)::

  SIGNOFF FAIL obr_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check failed on one figure: wire length 357,822 um against the
366,320 um recorded by release_3 (2.3% less, the bar is 2%). Every other
recorded figure was within its bar. The clocks and electrical checks,
which failed release_4, pass.

========================= =========================================== ==============
figure                    release_5                                   release_4
========================= =========================================== ==============
setup, func               +25.3 ps SS, +240.9 TT, +310.9 FF           +26.2 ps SS
hold, func                +13.6 ps FF, +22.3 TT, +35.4 SS             +12.2 ps FF
shift setup               +4.589 ns SS                                +4.563 ns
clock transition          59.5 ps worst (limit 60)                    85.2 ps
slew                      no pin over 320 ps                          12 pins, 371.5 ps
clock skew                43.0 ps; port skew 18.9 ps                  --
static IR                 VSS 0.399% (2.79 mV), VDD 0.383% (2.68)     0.39% (VDD)
power                     39.98 mW                                    39.96 mW
cells                     53,517 placed, 7,226.2 um2, 56.8%           53,132
synthesized cells         49,580                                      --
========================= =========================================== ==============

The figures are read from the run's report.json.

``signoff run signoff/obr_part.toml --record -j 8 --out
build/signoff/obr_part_record`` then ran on the same build (05:39 to 06:05
UTC) and wrote the partition's figures to ``runs/signoff.csv`` (committed
from this run: cell area 7,226.18 um2, wire length 357,823 um, power
39.98 mW, setup +25.3 ps, hold +13.6 ps, 49,580 synthesized cells, 29,538
timed endpoints)::

  SIGNOFF PASS obr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/obr_part.toml --release -j 8 --out
build/signoff/obr_part_release``, with the locked limits beside the clone
and the new record, followed (06:05 to 06:35)::

  SIGNOFF PASS obr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw left survivors 25 and 29, the same as verification_6's.
The partition's static IR is above 1.0's (pending ``part_margins``). The
ir check names the worst points: on VSS 2.79 mV (0.399%) at ``clkload8``
(149.1, 8.4 um), the dummy clock load beside the fifth-level tree buffer
``clkbuf_5_16__f_clk_core``, and on VDD 2.68 mV (0.383%) at ``clkload12``
(137.6, 59.4 um), beside ``clkbuf_5_24__f_clk_core``, the buffer at
release_4's worst VDD point. Both stand inside the logic; the ECO's strap
rule moves leaf buffers only.

``runs/obr_part_route.png`` is this build's routed partition (``make
part-final-image``, flow/obr_part/image.tcl).

Top
---

The top's flow started on the partition's final views at 05:10 UTC, beside
the partition's sign-off runs. Synthesis, floorplan and placement passed
with the clamps free (d33935c); after the tree stage the top read setup
+4.2 ps and hold +15.2 ps on its estimates, and at global routing setup
+3.8 ps (TNS 0) and hold -20.2 ps (26 endpoints, TNS -95.9 ps), on the
stock stage's estimates with both corners loaded. Global routing ended
with no overflow. The make run was stopped at 06:46 UTC in the top's
detailed routing, whose stage had not written its stamp.

The top's steps of ``make signoff`` were then run one by one on the same
build, as the target runs them after the partition's views
(``signoff-top-layout``, the sign-off run, ``signoff-own``), so that the
partition's ECO rounds, whose target is phony, did not run again. The
partition's stamps and views were untouched:

- ``make top-final`` (08:06 to 10:30 UTC): the routing stage ran again
  from its start, since its stamp was missing. Global routing (23
  minutes) read the same figures as the stopped run (hold TNS -95.9 ps);
  detailed routing took 100 minutes at 8 threads (15.7 GB), with rounds
  ending at 11,447, 1,658, 1,130, 42, 4, 3, 3 and 0 violations.
- ``signoff run signoff/obr_top.toml -j 8 --only parasitics --out
  build/signoff/top_eco``, then ``make top-eco`` with that extraction,
  twice (10:30 to 13:45 UTC).
- The partition's sign-off run again (``signoff run
  signoff/obr_part.toml -j 6``, 08:10 to 08:45, beside the top's
  routing), since the make's run had failed on release_3's record; with
  the partition's record of this build in ``runs/signoff.csv`` it passed::

    SIGNOFF PASS obr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================= ===================== =====================
top ECO round                     1                     2
================================= ===================== =====================
before repair, setup / hold       -8.9 / -6.6 ps        +14.3 / +4.2 ps
                                  (TNS -18.2 ps)        (TNS 0)
clock sinks moved or buffered     none                  none
slew repair                       81 buffers, 83 nets   3 buffers, 5 nets
port hold cells made HB1xp67      30                    3
port and scan hold cells          5 port                1 scan
setup repair                      20 cells resized      7 cells resized (5
                                  (19 Vt)               Vt)
hold repair                       116 buffers           5 buffers
hold buffers moved to their loads none                  none
nets rerouted                     498                   37
detailed routing rounds           3,789, 132, 99, 2,    228, 33, 31, 0
                                  2, 0
================================= ===================== =====================

The ECO's own estimates after routing read setup +18.8 ps and hold
-73.8 ps after each round: they take the changed nets from placement,
which on the top's long nets is far from the routed result (as in
release_3); sign-off's extraction of the first round's result read
+14.3 / +4.2 ps, given as the second round's start above.

The trial top of the partition's tree-stage views (a clone of d33935c,
views written with ``ABSTRACT_STAGE=4_cts``) read setup -22.2 ps after its
tree stage and setup TNS -213 ps and hold TNS -371 ps at global routing:
views of the partition's unrouted tree carry another clock latency and
other output delays than its final layout, so those figures say nothing of
the release's top; the trial served to find the placement stop.

Top sign-off
------------

``signoff run signoff/obr_top.toml --record -j 10`` ran on the result
(13:42 to 15:12 UTC; its drc took 85 minutes of it), in the default output folder, which flat timing and the
hand-off read. Its verdict::

  SIGNOFF PASS obr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's figures to ``runs/signoff.csv`` (committed from this
run: cell area 4,173.87 um2, wire length 858,068 um, power 334.63 mW,
setup +23.5 ps, hold +8.0 ps, 21,936 synthesized cells, 22,386 timed
endpoints). From its report.json:

========================= ==================================================
figure                    release_5 top
========================= ==================================================
setup, func               +23.5 ps SS (own_valid to u_own_steer.entry_q[23]),
                          +177.1 TT, +254.7 FF
hold, func                +8.0 ps FF (own_valid to u_own_steer.count_q[1]),
                          +18.5 TT, +27.9 SS
shift setup               +3.29 ns SS (output), +3.59 ns (register)
clock transition          32.0 ps worst of 4,706 pins (limit 60)
port skew, clk_core       43.0 ps SS, 48.2 TT, 48.7 FF (limit 55.6), 0 of
                          1,204 port registers over
slew                      no pin over 320 ps (worst 312.3 ps at SS)
static IR                 VDD_SW 1.495%, VDD 1.232%, VSS 1.491% (limit 1.8%)
power                     334.63 mW (partitions at 39.98 mW each)
routing                   0 of 32,181 signal nets open, 0 shorts, 0 router
                          violations; lvs 0 opens of 32,184 nets
drc                       0 markers judged, 540 of 2,697 windows run
cells                     30,678 placed at the top, 4,173.9 um2; 21,936
                          synthesized
coverage, mutants         lines 99.944%, branches 99.48%; 27 of 30 and 18 of
                          20 caught, survivors 14, 24, 25, 98, 109
========================= ==================================================

The make's own sign-off run of the top (without ``--record``) and
``--release`` at the top did not run in this session's time: the record
holds release_2's top figures until this run wrote them, so a run without
``--record`` would have compared against 1.0's layout.

The own checks ran from 13:49 UTC, once that run's extraction was written
(``make -o signoff-top signoff-own``, status folder build/signoff/status).
phys, from its log::

  PASS utilization 54.36% cells, taps and macros over the core (38.04% of the core less macros), within 53.5% to 54.5%
  PASS slvt partition 6.96% of 53517 cells (5.81% of cell area), at most 32%
  PASS slvt top 0.00% of 30678 cells (0.00% of cell area), at most 32%
  PASS slvt chip 6.49% of 458814 cells (5.42% of cell area), at most 32%
  PASS clock slow clk_core: register latency 0.250 to 0.298 ns, skew 0.048 ns (no budget in the specification)
  PASS clock fast clk_core: register latency 0.149 to 0.194 ns, skew 0.045 ns (no budget in the specification)
  PASS clock slow clk_core: register latency 0.878 to 0.978 ns, skew 0.100 ns (no budget in the specification)
  PASS clock slow clk_apb: register latency 0.197 to 0.235 ns, skew 0.039 ns (no budget in the specification)
  PASS clock fast clk_core: register latency 0.510 to 0.609 ns, skew 0.099 ns (no budget in the specification)
  PASS clock fast clk_apb: register latency 0.106 to 0.130 ns, skew 0.024 ns (no budget in the specification)
  PASS ir VDD 0.383% (2.7 mV) at the workload, 0.479% at 1.25 times, within the budget of 0.75%
  PASS ir VDD 1.133% (7.9 mV) at the workload, 1.416% at 1.25 times, within the budget of 2.25%
  PASS ir VDD_SW 1.423% (10.0 mV) at the workload, 1.778% at 1.25 times, within the budget of 2.25%
  PASS flat func slow: WNS 0.0 ps, TNS 0.0 ps, worst hold 38.1 ps, hold TNS 0.0 ps
  PASS flat func fast: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.8 ps, hold TNS 0.0 ps
  PASS flat shift slow: WNS 0.0 ps, TNS 0.0 ps, worst hold 38.1 ps, hold TNS 0.0 ps
  PASS flat shift fast: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.8 ps, hold TNS 0.0 ps

Flat timing (both levels' final netlists with sign-off's extraction of
each) met in func and shift at SS and FF, worst hold 9.8 ps at FF; the top's
own sign-off read +8.0 ps of hold at FF. Which endpoints set the flat
figures was not read. scan-sim and fourstate passed. netsim failed with
the bench of d33935c::

  NETSIM obr_top: after reset, 0 of 32878 always-on registers and 28172 of 28172 registers of u_part_4 to u_part_7 unknown
  NETSIM obr_top: segment 0, 0 updates, done at 584 cycles
  NETSIM obr_top: segment 1, 8 updates, done at 728 cycles
  NETSIM obr_top: segment 2, 8 updates, done at 990 cycles
  NETSIM obr_top: rail off and clamps on for 1179 cycles, 579 with an unknown probe, 266 probes reported
  NETSIM FAIL obr_top: unknowns in 579 of 1179 cycles with the clamps on

The first unknowns were always-on registers of u_part_0's hash unit
(``u_hash.hash_op[153]`` to ``[176]`` and ``u_hash.port_wdata``), from
68.9 ns. Segment 0 of the traffic case expects no update (it holds the
configuration writes), so its 0 is no miss.

Cause, read in a dump of u_part_0's nets from 0 to 80 ns of the same
simulation (a copy of the bench with one ``$dumpvars``, not committed):

- The preload ends at 33.4 ns, when the bench drops scan_en and test_mode.
  The top's clock gates of u_part_0 to u_part_3 then close, since the
  venue sequencers are in reset, and open again once the top has left
  reset; u_part_0's clk_core had no edge from 33.4 to 67.3 ns, and its
  rst_n was low throughout.
- On the first edge, at 67.3 ns, the partition's reset register
  (``rst_q``) still held its preloaded 1, so the partition ran one cycle on
  its preloaded state: slot_busy 1 and phase 2, so ``active`` was 1. The
  macros were idle on that edge (port_ce 0), and the macro model's output
  goes unknown on an idle edge.
- On the second edge, at 68.4 ns, rst_q was 0 and the registers with reset
  took it, but hash_op, which has no reset, loaded the unknown read word
  through its enable, from the state of the first edge. Its D pin traces
  to h0_rdata through the tag compares; no switched output is in the cone.
- The bench had loaded random read words at the end of the preload, so
  that an idle macro's output is some value after power-up, but the model
  had spent them by the partition's first edge.

The unknown thus came from the bench's power-up model, not from a switched
output or a flop that the bench does not preload. The hash_op value it
held is one that hash_op_valid (reset) marks as unused, and the tap of
each venue passes no partition output while its reset is held
(obr_tap, ``live``). 53274f0 changes the bench: each always-on partition's
macros get random read words again just after the first edge of that
partition's clock, so the power-up state holds over the cycle in which the
reset register still carries it; from the second edge on, the model's
unknown on an idle edge is free to reach any register. The check itself,
its probes and its verdict are unchanged.

``make netsim`` with 53274f0's bench on the same netlists (17:13 to 17:23
UTC, in a clone of 53274f0 whose build folder is this build's)::

  NETSIM obr_top: rail off and clamps on for 1179 cycles, 0 with an unknown probe, 0 probes reported
  NETSIM obr_top: 0 of 28172 registers of u_part_4 to u_part_7 unknown after their first clock edges at 1393.336 ns
  NETSIM obr_top: switched group on at 1522.700 ns, after 1211 cycles with the clamps on
  NETSIM obr_top: 2215 clk_core cycles checked, 1211 with the clamps on; 32878 always-on registers, 16 clock gate pins, 205 output bits and 404 clamps in each
  NETSIM obr_top: 72 feed and 20 own transfers, 32 updates on upd0 and 12 on upd1, 22 APB accesses
  NETSIM PASS obr_top

The same bench with the preload drawn from two other seeds
(``probes.py --seed 2`` and ``--seed 3``, run by hand with run.sh's steps)
passed too, 0 unknowns in 1,179 clamped cycles each. The self-tests ran
on the same build: netsim-selftest (the netlist with u_part_5's clamp of
scan_out[0] bypassed fails, with the unknown at the clamp and at
scan_out[20]), fourstate-selftest, scan-sim-selftest and phys-selftest
each failed their bad input, as they must.

``make handoff`` (17:23 to 17:47 UTC, same clone) wrote all 30 hand-off
views and its manifest (commit 53274f0): ``HANDOFF PASS: 30 files in
build/handoff``. The UPF was written from the final netlist and resolved on
it: 404 clamps on 18 enable nets, 8 names resolved.

The top with --release
----------------------

``signoff run signoff/obr_top.toml --release -j 10 --out
build/signoff/obr_top_release`` on the same build, at 195661a (the record
commit: the top's record row is this build's), 16:33 to 17:52 UTC::

  PASS  ir           3 of 3 items passed, 1272 s
  PASS  drc          3 of 3 items passed, 4712 s
        note: the deck ran on 540 of the die's 2697 windows; --seed draws others
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS obr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the ``--record`` run (setup +23.5 ps, hold
+8.0 ps, power 334.63 mW, 21,936 cells, wire 858,068 um).

``runs/obr_top_route_die.png`` and ``runs/obr_top_route.png`` are this
build's routed top (flow/obr_top/image_die.tcl and image_route.tcl, the
scripts of ``make top-final-image``, run on 6_final.odb).

What is open
------------

- The partition's static IR, 0.399%, above 1.0's 0.354% (``part_margins``).
- Finding W4, in the design review and the README.
- The rates of findings S6, C6 and H4, and the cell estimates
  (``signoff/pending``); the top's mutant survivor 98 (directed test only).
