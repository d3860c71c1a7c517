Release 5: make signoff of the final RTL from a clean checkout, partition half
=============================================================================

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
stock stage's estimates with both corners loaded, which its two ECO rounds
against sign-off's extraction are there to repair. Its detailed routing
had ended its first round at 11,447 violations when this record was
written (06:35 UTC); the run was then still going, and the top's ECO
rounds, its sign-off and the project's own checks had not run.

The trial top of the partition's tree-stage views (a clone of d33935c,
views written with ``ABSTRACT_STAGE=4_cts``) read setup -22.2 ps after its
tree stage and setup TNS -213 ps and hold TNS -371 ps at global routing:
views of the partition's unrouted tree carry another clock latency and
other output delays than its final layout, so those figures say nothing of
the release's top; the trial served to find the placement stop.

What is open
------------

- The top: its layout, two ECO rounds and sign-off on these views, then
  the project's own checks, ``--release`` at the top, ``make handoff``
  (whose UPF step now names the clamps' cells from the netlist), the top's
  ``--record`` and the tag v1.1. The make target's steps after the
  partition's views (``signoff-top-layout``, ``signoff-top``,
  ``signoff-own``) can run on this build without repeating the partition's
  ECO rounds, whose target is phony.
- The partition's static IR, 0.399%, above 1.0's 0.354% (``part_margins``).
- Finding W4, in the design review and the README.
