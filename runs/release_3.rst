Release 3: make signoff of a922806 from a clean checkout, and a second top ECO round
===================================================================================

``make signoff SIGNOFF_CORES=8`` ran on a fresh clone of a922806 with an
empty build folder, on a new machine (every earlier build was lost with the
old one), with the locked limits beside the clone so that the lock check
compared them. It started at 00:32 UTC. Beside it ran CI (``.ci/run`` on
a922806, 17.5 minutes, passed), the partition's ``--release`` and
``--record`` runs, and later the top's ``--record`` run, a second clone's
top with the tree-stage fix (below) and CI again.

The partition half passed as ``make signoff`` ran it. The top's first
sign-off run found a hold miss and a slew miss after the top's single ECO
round, and was stopped. A second top ECO round then ran by hand with the
same target (``make top-eco`` against sign-off's extraction of the first
round's result), and d474524 puts that second round into ``make signoff``.
The top's sign-off of that result failed the clocks check, whose cause
lies in the top's tree stage, and ``make handoff`` stopped at the UPF on a
clamp that repair had swapped to LVT. Both are fixed for the next build
(48067d2, f05b6cb). This build is not the release of 1.1: it was not made
by one run of ``make signoff``, and its top is not signed off.

Partition half
--------------

From the empty build folder to the partition's final views took 2 hours
11 minutes (00:32 to 02:43 UTC): synthesis, floorplan and placement by
00:44, the tree by 00:47, global routing by 00:56, detailed routing by 01:41
(45 minutes at 6 threads, 19.7 GB), then two ECO rounds, each against
sign-off's extraction of the layout before it, and the three views, each
written in a session of its own.

Detailed routing ended its rounds at 18,320, 2,658, 1,657, 38, 6, 6 and 0
violations (DRT-0199, the count at the end of each round, as every record
quotes them), the same counts as part_margin_1, which ran the same
synthesis and placement inputs at the same thread count.

================================= ===================== =====================
ECO round                         1 (moves clocks)      2 (no clock moves)
================================= ===================== =====================
before repair, setup / hold       +29.1 / -1.0 ps       +18.7 / +1.3 ps
clock buffers moved               13 (3 centred on      none
                                  their sinks, 10
                                  onto straps)
slew repair                       15 buffers, 8 nets    none
setup repair                      none                  3 cells resized (Vt)
hold repair                       3 buffers             79 buffers
nets without usable global routes none                  10, held
nets rerouted                     294                   171
detailed routing rounds           697, 33, 31, 0        348, 26, 13, 0
after, on its own estimates       +25.1 / +11.3 ps      +25.1 / +11.4 ps
================================= ===================== =====================

The partition's sign-off run went beside the top's flow (02:43 to about
03:00 UTC). Its verdict, from the make's log::

  SIGNOFF PASS obr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/obr_part.toml --release -j 4 --out
build/signoff/obr_part_release`` then ran on the same build (03:03 to
03:27 UTC)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS obr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================== ============ ============= ==============================
figure               1.0          part_margin_1 release_3
==================== ============ ============= ==============================
setup, func          +22.8 SS     +29.2 SS      +25.7 ps SS, +228.7 TT,
                                                +302.8 FF
hold, func           +10.1 FF     +14.0 FF      +14.0 ps FF, +22.4 TT,
                                                +30.2 SS
setup, shift SS      +4.604 ns    +4.617 ns     +4.617 ns
static IR            0.354% (VSS) 0.364% (VDD)  0.367% VDD (2.57 mV),
                                                0.321% VSS (2.25 mV)
clock transition, TT 56.8 ps      52.5 ps       53.3 ps
port skew            17.4 ps FF   10.7 ps FF    10.9 ps SS, 10.3 TT, 10.0 FF
power                39.70 mW     39.80 mW      39.80 mW
cells                49,070       49,708        49,708 synthesized,
                     synthesized  synthesized   54,383 placed
cell area            7,078.6 um2  7,250 um2     7,248.9 um2
routed utilization   56.2%        56.9%         56.9%
wire length          358,342 um   --            366,318 um
routing              0            0             0 violations, 0 opens of
                                                55,048 nets, 0 shorts
drc                  0, 49        --            0 markers judged on 49 of
                     windows                    242 windows
==================== ============ ============= ==============================

The worst setup path runs from H1's read data into ``u_hash.port_wdata``
(``u_h1.u_macro/rd_out[84]`` to ``port_wdata[194]``); both hash SRAMs hang
on one leaf. The worst hold path at FF ends at the N1 SRAM's write data
(``u_book.g_bank_queue[1].u_queue.entry_data[99]`` to
``u_n1.u_macro/wd_in[99]``). Setup, hold and clock transition keep 1.0's
margins. Static IR does not: the worst VDD drop, 2.57 mV, lies at the same
pair of clock buffers as in part_margin_1, ``clkbuf_5_9__f_clk_core`` and
``clkbuf_leaf_321_clk_core`` side by side at (102.2, 23.2) um, 1.4 um from
a VDD strap, so the strap rule for row ends does not reach them. The next
four points are fifth-level clock buffers too. That row stays in pending.

Top half
--------

The top's flow started when the partition's views were written and reached
its final database in 78 minutes (02:43 to 04:01 UTC): synthesis by 02:44,
placement by 02:51, the tree by 02:54, routing by 03:53. The tree stage
moved 11 clock buffers at row ends onto straps and buffered 3 far sinks;
scan hold took 1,670, 248, 88 and 31 scan inputs in four rounds. Global
routing ended with no overflow on any layer (912,628 um). Detailed routing
ended its rounds at 11,418, 1,634, 1,078, 36, 5 and 0 violations.

ECO round 1 (04:03 to about 04:35 UTC) read sign-off's extraction of the
routed top: setup -13.9 ps, hold -13.2 ps, setup TNS -18.2 ps. At the 15%
slew margin it inserted 116 buffers on 120 nets (183 at 20% in
part_margin_1), buffered 4 scan inputs, resized 6 cells, inserted 38 hold
buffers on 34 endpoints, moved no clock buffer, and cleared the wires of
411 nets. Detailed routing went through 4,490, 187, 162, 1 and 0
violations, so the new clean-up step had nothing to do. On its placement
estimates the result read setup -38.5 ps and hold -44.9 ps, which, as in
release_2, overstate the long nets.

The make's top sign-off run (from about 04:40 UTC) then read, before it was
stopped at 04:50::

  FAIL  electrical   11 of 13 items passed, 128 s
          fail slew/func/SS: 1 pins over; worst u_part_3/ev_data[47] 0.3514 ns (at most 0.32)
  FAIL  slack        40 of 42 items passed, 129 s
          fail hold/func/FF: -0.001201 ns (at least 0), own_valid to u_own_steer.count_q[1]$_SDFF_PN0_/D; 1 of 11009 endpoints miss, by 0.001201 ns in all

and passed lock, size, structure, placement, crossings, equiv, design,
parasitics, corners, grid, bench and rtl. The slew miss is on
``net15966``, 147 um from ``place15999`` (BUFx3) to u_part_3's pin. The ECO
did not touch it: its driver, its two pins and its wire resistance
(2,751.5 ohm) are the same before and after, but sign-off's extraction gives
it 39.4 fF after the round against 30.3 fF before, from the new wires
routed beside it. The hold miss is an input port path through a port hold
buffer (``port_hold_124526``) whose nets the ECO estimated from placement.

ECO round 2
-----------

``make top-eco TOP_ECO_PARASITICS=build/signoff/top_eco2_parasitics``
(04:50 to 05:32 UTC), on a copy of the stopped run's extraction, which its
parasitics check had passed: the ECO read setup +24.7 ps and hold -1.9 ps
before repair, inserted 5 buffers on 9 slew misses (the net into u_part_3
among them) and 2 hold buffers on 3 endpoints, moved no clock buffer, and
cleared the wires of 27 nets. Detailed routing went through 289, 58, 49 and
0 violations. On its placement estimates the result read setup -46.6 ps and
hold -44.9 ps, again the estimates of the long nets.

Top sign-off
------------

``signoff run signoff/obr_top.toml --release -j 6`` started on the result
at 05:33 UTC, with a ``--record`` run beside it, and the own checks
(``make -o signoff-top signoff-own``) from 05:41, once its extraction was
written. Slack and electrical now pass: the second round cleared both
misses. The clocks check fails::

  FAIL  clocks       11 of 16 items passed, 662 s
          fail port_skew/func/SS/clk_core: 0.075088 ns (at most 0.05555), u_own_steer.count_q[1]$_SDFF_PN0_/CLK at 0.9965, mean 0.9214; 2 of 1204 port registers over
          fail slew/func/TT: 74.022 ps (at most 60), u_own_steer.own_ready$_SDFF_PN0_/CLK; 1 of 4704 pins over
          fail port_skew/func/TT/clk_core: 0.06752 ns (at most 0.05555), u_own_steer.count_q[1]$_SDFF_PN0_/CLK at 0.7557, mean 0.6882; 2 of 1204 port registers over
          fail port_skew/func/FF/clk_core: 0.060695 ns (at most 0.05555), u_own_steer.count_q[1]$_SDFF_PN0_/CLK at 0.6124, mean 0.5517; 2 of 1204 port registers over

The cause is in the tree stage, not in the ECO: the clock nets of these
registers are the same before and after the second round. The port tree's
leaf ``clkbuf_leaf_47_clk_core_ports`` (BUFx24 at 121.3, 141.2 um) clocks
eight port registers of merge 0 and own steering at x = 96 to 98 um and
three own-steering registers at x = 170 to 180 um, which the placer pulled
east towards the partitions. The port tree has no leaf near them, so the
rule that moves a register over 30 um from its leaf to a nearer one left
them. The two count registers, over 60 um away, each got a far-sink buffer
(BUFx4f), which put them 75 ps after the mean of the port registers at SS;
``own_ready``, 49 um away, stayed on the leaf's long wire at 74 ps of
clock transition. The same RTL's top in part_margin_1 read 30.1 ps of port
skew, on a different placement. The fix belongs in the top's tree stage,
and needs the top rebuilt from its tree.

48067d2 adds it: after the distant-sink move, registers still over 30 um
from their leaf, with no nearer leaf of the tree, are grouped and each
group gets a copy of its leaf at the group's centre, driven from the
leaf's own input, so they keep the tree's depth. On release_3's placement
the tree stage (``make top-cts`` in a second clone with copies of this
build's partition and top folders) split 8 leaves, one of them in the port
tree (``clkbuf_leaf_144_clk_core_ports``, 3 registers, 57 um from leaf 47),
and buffered no far sink. The port registers' clock arrivals on the stage's
own estimates (M5 clock wires, placement parasitics, SS), read by a probe
script over the 1,204 port registers:

======================================= ================ ================
figure, tree stage, SS                  release_3        with 48067d2
======================================= ================ ================
latest port register from the mean      +40.6 ps         +15.0 ps
                                        (count_q[1])     (own_ready)
earliest from the mean                  -11.3 ps         -9.9 ps
own_ready clock transition              44.2 ps          16.4 ps
far-sink buffers                        3                0
======================================= ================ ================

On the routed top sign-off read the latest port register 34.5 ps later
than this estimate (+75.1 against +40.6 ps), so these stage figures only
rank the change.

The second clone then routed that top (``make top-final
TOP_ROUTE_CORES=6``, 06:10 to 07:21 UTC; global routing 912,426 um,
detailed routing 11,329, 1,654, 1,146, 8 and 0 violations), and
``signoff run signoff/obr_top.toml --only
parasitics,clocks,slack,electrical -j 8 --out build/signoff/dev_clocks``
ran on it before any ECO round::

  PASS  clocks       16 of 16 items passed, 223 s
  port_skew/func/SS/clk_core | 0.034659 ns (at most 0.05555), u_own_steer.own_ready$_SDFF_PN0_/CLK at 0.9522, mean 0.9175; 0 of 1204 port registers over
  slew/func/TT | 32.127 ps (at most 60), u_merge_0.g_venue[3].entry_q[103]$_SDFFE_PN0P_/CLK; 0 of 4704 pins over

Port skew is 34.7 ps at SS, 37.1 at TT and 36.5 at FF, and clock
transition 32.1 ps. Slack (setup -33.8 ps at SS, hold -0.8 ps at FF) and
electrical (14 pins over the slew limit at SS) fail there, as they do on
every routed top before its ECO rounds (release_3's top read setup
-13.9 ps, hold -13.2 ps and 121 slew misses at the same point). The ECO
rounds and a full sign-off of this top were not run, and the clamp fix
(f05b6cb) is not in it.

Its verdict, from its log and report.json::

  PASS  drc          3 of 3 items passed, 4765 s
  FAIL  record       23 of 24 items passed, 0 s
          fail cell_area_um2: 4243.5, recorded as 4097.1 (within 81.9)
  SIGNOFF FAIL obr_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

The record check compares with runs/signoff.csv, whose top rows are still
release_2's: the top's cells grew by 146 um2 (3.6%) with the ECO's 121
slew, 40 hold and 4 scan-hold buffers. The ``--record`` run beside it
(``--out build/signoff/obr_top_record``) also failed clocks; it rewrote the
top's rows in the clone's runs/signoff.csv, and those rows were not taken
into the repository, since the top is not signed off.

================================ ============================== ==============================
figure                           release_2 (1.0)                release_3
================================ ============================== ==============================
setup, func                      +22.2 SS, +167.6 TT, +242.7 FF +17.7 ps SS (feed3_data[107]
                                                                into feed steering 3), +169.8
                                                                TT, +245.3 FF
hold, func                       +10.1 FF, +22.7 TT, +39.4 SS   +4.2 ps FF (u_part_0/upd_data
                                                                [48] into u_return_1), +17.2
                                                                TT, +22.0 SS
setup, shift SS                  +3.162 ns                      +3.284 ns
port skew, clk_core              20.1 SS, 18.6 TT, 22.5 FF      75.1 SS, 67.5 TT, 60.7 FF
                                                                (fail, limit 55.6)
clock transition, TT             34.8 ps                        74.0 ps (fail, limit 60)
slew                             worst 313.5 ps SS              worst 309.4 ps SS, 0 over
static IR                        VDD_SW 1.485%, VDD 1.224%,     VDD_SW 1.488%, VDD 1.227%,
                                 VSS 1.481%                     VSS 1.484%
routing                          0 opens of 31,508 nets         0 opens of 33,066 nets, 0
                                                                shorts, 0 rule violations
drc                              0 markers judged               0 markers judged
power                            332.28 mW                      333.07 mW
cells                            22,041 synth., 30,005 placed   22,041 synth., 31,563 placed
cell area                        4,097.1 um2                    4,243.5 um2
mutants                          90% all, 85% control           93.3% all (28 of 30), 90%
                                                                control (18 of 20); survivors
                                                                14, 25, 98, 109
================================ ============================== ==============================

The top's hold margin at FF, +4.2 ps on a path from a partition output,
is under 1.0's +10.1 ps; flat timing reads the top's worst hold at +9.8 ps
on another path, so the partition's views are the more pessimistic on that
path. In sign-off's hold report the data leaves u_part_0's pin 204 ps
after the partition's clock pin (the fast view's arc with its early
derate), passes four BUFx2 hold buffers and an AND2, and reaches
``u_return_1.stage_out[53]`` at 626.4 ps, against a required 622.2 ps (the
register's clock at 625.5 ps less 16.1 ps of reconvergence pessimism, plus
8 ps of uncertainty and 4.8 ps of hold time). The ECO repaired hold to
10 ps on its own estimates, which take the changed nets from placement;
why it ended 5.8 ps lower in sign-off has not been read.

Own checks
----------

The own checks ran on this build from 05:41 UTC
(``make -o signoff-top signoff-own``, status folder build/signoff/status),
on the top after its second ECO round. phys, from its log::

  PASS utilization 54.30% cells, taps and macros over the core (37.97% of the core less macros), within 53.5% to 54.5%
  PASS slvt partition 5.69% of 54383 cells (4.78% of cell area), at most 32%
  PASS slvt top 0.00% of 31563 cells (0.00% of cell area), at most 32%
  PASS slvt chip 5.30% of 466627 cells (4.46% of cell area), at most 32%
  PASS clock slow clk_core: register latency 0.251 to 0.332 ns, skew 0.082 ns (no budget in the specification)
  PASS clock slow clk_core: register latency 0.939 to 1.061 ns, skew 0.122 ns (no budget in the specification)
  PASS ir VDD 0.367% (2.6 mV) at the workload, 0.459% at 1.25 times, within the budget of 0.75%
  PASS ir VDD 1.128% (7.9 mV) at the workload, 1.410% at 1.25 times, within the budget of 2.25%
  PASS ir VDD_SW 1.416% (9.9 mV) at the workload, 1.770% at 1.25 times, within the budget of 2.25%
  PASS flat func slow: WNS 0.0 ps, TNS 0.0 ps, worst hold 37.5 ps, hold TNS 0.0 ps
  PASS flat func fast: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.8 ps, hold TNS 0.0 ps
  PASS flat shift slow: WNS 0.0 ps, TNS 0.0 ps, worst hold 37.5 ps, hold TNS 0.0 ps
  PASS flat shift fast: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.8 ps, hold TNS 0.0 ps

(The first clock line of each corner is the partition, the second the
top's registers.) Flat timing, worst endpoints (build/phys/flat/func.*.log):

========== ============================================ ===========================================
corner     partitions                                   top
========== ============================================ ===========================================
SS setup   +25.7 ps, u_part_7/u_hash.port_wdata[194]    +35.9 ps, u_apb_core.west_rdata_q[20]
SS hold    +37.5 ps, u_part_1/u_hash.new_way[23] (SI)   +57.0 ps, u_apb_reset_sync.rst_out_n
FF hold    +14.0 ps, u_n1.u_macro/wd_in[99] (u_part_1)  +9.8 ps, u_merge_1.g_venue[0].entry_q[35]
========== ============================================ ===========================================

Flat timing reads the partitions exactly as the partition's own sign-off
does (+25.7 ps setup, +14.0 ps hold). 1.0's flat hold of +4.4 ps at
u_part_2's reset register, 5.7 ps under the partition alone, is gone: the
worst partition endpoint flat is the partition's own worst hold path. The top's flat hold,
+9.8 ps at merge 1, is the top's own path.

The other own checks passed: scan-sim flushed the partition's 4 chains
(1,760, 1,760, 1,760 and 1,758 flops, 7,038 in all) and the top's 36
chains (4,592 top flops and 7,038 in each partition) with 0 mismatches,
with VDD_SW on (PWR_STATUS 00000f2b) and off (00000050). Its netlists are
those of the placed databases (3_place.odb), where the chains are
stitched; the routed chains were not simulated. fourstate passed at both
levels on the RTL. netsim, on the final netlists: 32,856 always-on
registers, 16 clock gate pins, 205 output bits and 404 clamps known in each
of 2,215 cycles (1,211 with the clamps on), no buffer between a switched
output and its clamp, and after power-up all 28,152 registers of u_part_4
to u_part_7 known after their first clock edges. The four self-tests
passed. own.txt::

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

Hand-off
--------

``make handoff`` on this build (10 minutes) wrote the GDS (249 cells, 8
partition instances) and the twelve numeric SDCs, each loaded in plain sta,
then failed::

  HANDOFF FAIL: switched output u_part_7/upd_valid drives 1 loads, not one clamp (AND2x2_ASAP7_75t_R)
  HANDOFF FAIL: the hand-off UPF was not written (log in build/handoff/logs/obr_top.upf.log)

The clamp on that output, ``g_venue[7].g_east.g_clamp[101].u_clamp.u_and``,
is an AND2x2_ASAP7_75t_L in the final database (and already after the first
ECO round): repair swapped it to LVT, and the power intent names the RVT
cell. The other 403 clamps are RVT. netsim checks the clamps' structure,
not their cell, so it passed. f05b6cb makes the 404 clamps dont_touch at
the floorplan (checked on this build's floorplan database: 404 instances
set), so no repair can swap them; it takes effect on the next build.


The make's verdict
------------------

The make was stopped before its verdict step. ``make signoff-verdict`` on a
copy of this build's status folder, with top.txt written as the top's
sign-off ended (``FAIL signoff obr_top``), printed the twelve lines and
exited 2; with that line set to PASS it exited 0.

Records
-------

``signoff run signoff/obr_part.toml --record -j 4`` on the partition
(05:00 to 05:27 UTC): SIGNOFF PASS, 28 checks; runs/signoff.csv now holds
its figures (setup 0.025663 ns, hold 0.013992 ns, power 39.7967 mW, cell
area 7,248.86 um2).
