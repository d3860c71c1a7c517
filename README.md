# Nyons-OBR

Nyons-OBR is the order-book reconstruction engine of a trading ASIC in ASAP7 at
900 MHz. Each of eight hardened partitions, `obr_part`, rebuilds one venue's
full-depth book from decoded add, delete, execute and replace messages (a 4-way
order-ID hash in two SRAMs, a 512-node store in two SRAMs, a 256-level table in
one) and tracks the queue position of our own resting orders, sending a 64-bit
position update for every change. The top, `obr_top`, steers four feed streams
and the own-order stream to the partitions over a credited spine, merges the
updates onto two outputs, holds the APB registers and sequences the switched
rail VDD_SW of venues 4 to 7.

![obr_top routed after its two ECO rounds (release_5, 1.1 RTL): eight partitions in two rows around the spine, the keep-out at the domain boundary](runs/obr_top_route_die.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface note
(`doc/interface.rst`), the integration note (`doc/integration.rst`), the note
of estimated figures (`doc/estimates.rst`) and the design review table
(`doc/design_review.rst`). Run records and the other layout pictures are in
`runs/`.

## Status

Release 1.1 is signed off and tagged v1.1 (on the commit that records
release_5's top `--release` run; its design and flow files are those of
d33935c, and its netsim bench that of 53274f0). Its RTL changes the
partition for three review findings: a removed node returns to its free
list when its operation enters the link stage, so an add at a full node
store keeps its slot (F1); the own FIFO has 3 entries and grants 3 own
credits, so one venue takes an own order every 4 cycles (E2); and a pop of
a just-pushed node restores the chain's successor (H1). The benches gained
full_store, one_bank and the top's own_rate and full_store; the hand-off
gained SDCs with numeric port budgets and a UPF written from the final
netlist.

Since release_3 the RTL has changed at both levels for six findings of
directed cases and of a fresh reading of the changed plan (rows W1 to W6
of the design review). An add that finds no hash place now waits in E2
while one is about to be freed: between the mover's copy and clear steps,
while an execute may still remove its ID, and while a stash entry has had
a way of its words cleared since the mover last tried it (W1, W2); before,
such an add was dropped as DROP_FULL and its order lost. The mover now
advances its resident once a round of stash entries, so every entry meets
every resident (W5). The APB slave starts an access only from the second
clk_apb edge after its reset, so an acknowledge that clk_core held through
its own reset is no longer taken as the answer of a new access (W3), and
it keeps the access fields on the edge on which its reset drops the request
(W6). The partition bench gained hash_release and the top bench a
cross-reset sweep in reset_apb; each was seen to fail on the RTL before its
fix (`runs/verification_6.rst`). W4 stays open (below). release_5
(`runs/release_5.rst`) is `make signoff` of this RTL from a clean checkout
with an empty build folder, with the flow of d33935c. Its partition half
gives SIGNOFF PASS (28 checks, after `--record` wrote its figures; the
make's own run had failed only the record, on wire length 2.3% under
release_3's), with setup +25.3 ps at SS, hold +13.6 ps at FF, 59.5 ps of
clock transition and no slew miss; its static IR reads 0.399% on VSS
and 0.383% on VDD (`part_margins` in `signoff/pending`). `signoff run --release` then passed at the partition with the lock (29 checks). The top of the
same build, laid out on the partition's final views with two ECO rounds
against sign-off's extraction, gives SIGNOFF PASS (29 checks, in the
`--record` run that wrote its figures), with setup +23.5 ps at SS, hold
+8.0 ps at FF, port skew 48.7 ps (limit 55.6), 32.0 ps of clock
transition, no slew miss and static IR 1.495% on VDD_SW; flat timing, the
scan flush and the four-state simulation of the RTL passed on it. The
four-state simulation of the final netlists (netsim) first failed:
u_part_0's hash_op register, which has no reset, took an idle SRAM model's
unknown read word on the second edge of the partition's clock, after one
cycle in which its reset register still held its preloaded value. The
bench's power-up model had let the model's unknown in; 53274f0 gives each
always-on partition's macros random read words again after that first
edge, and netsim then passed on the same netlists, with every self-test
failing its bad input. `signoff run --release` passed at the top with the
lock (30 checks), and `make handoff` wrote all 30 hand-off views
(`runs/release_5.rst`). release_4 (`runs/release_4.rst`), the partition on
1c97422, had failed slew behind two hold buffers of the second ECO round
and clock transition at one leaf 30 um wide; fb0de64 (the tree stage splits
off registers over 20 um from their leaf) and 6e91af5 with 3cd8bff (the ECO
moves a hold buffer with several loads to them) fix those, and release_5
passes both checks. f05b6cb's dont_touch on the clamps stopped the top's
placement (RSZ-3006); d33935c drops it, and the power intent names the
kit's AND2 in each drive and Vt.

rate_eco_1 (`runs/rate_eco_1.rst`) rebuilt both levels on that RTL, and
the partition kept less margin than 1.0. part_margin_1
(`runs/part_margin_1.rst`) fixed each loss at its path: the node queues'
read-return search now starts from match bits registered in the issue
cycle (6f05c56, proved equal to the old module by `make formal`), rows
that end at an SRAM's halo get strap pairs of their own, and the ECO runs
two rounds against sign-off's extraction, the last moving no clock buffer.

release_3 (`runs/release_3.rst`) is `make signoff` of a922806 from a clean
checkout with an empty build folder. Its partition half gives SIGNOFF PASS
(29 checks, and 29 with `--release` and the lock) with setup +25.7 ps at SS,
hold +14.0 ps at FF and 53.3 ps of clock transition, all above 1.0's
figures; its static IR, 0.367%, stays 0.013 points above 1.0's and is listed
in pending. The top is not signed off. After its one ECO round sign-off read
one pin 31 ps over the slew limit (an untouched 147 um net whose neighbours'
new wires added 9 fF) and a 1.2 ps hold miss at an input port register; a
second ECO round, run by hand and now part of `make signoff` (d474524),
cleared both, and setup (+17.7 ps) and hold (+4.2 ps) pass. Its clocks
check fails: three own-steering port registers that the placer put 50 to
60 um east of their port-tree leaf read up to 75.1 ps from the ports' mean
arrival (at most 55.6) and 74.0 ps of clock transition (at most 60). The
top's tree stage now gives such registers a copy of their leaf beside them
(48067d2). Every own check passed on that build, flat timing among them
(partitions +25.7 ps setup and +14.0 ps hold, equal to the partition
alone). `make handoff` stopped at the UPF, because repair had swapped one
isolation clamp to LVT; the clamps are now dont_touch (f05b6cb). The table's layout rows give
release_5's figures (1.1's RTL) at both levels; its rate, coverage and
mutant rows are this RTL's too.

Release 1.0 is commit 84d8963, tagged v1.0. `make signoff` of that commit,
run from a clean checkout with an empty build folder on this machine
(release_2, `runs/release_2.rst`), ended in SIGNOFF PASS at obr_part
(28 checks) and at obr_top (29 checks), and the project's own checks in it
passed: utilization, SLVT share, clock latency, IR per rail at 1.25 times
peak, flat timing in func and shift at SS and FF, the scan flush with
VDD_SW on and off, the four-state simulations and their self-tests.
`signoff run --release` then passed at both levels on the same build, with
the locked limits compared (obr_part 29 checks, obr_top 30). The make
target itself exited with Error 1 at 84d8963: its last step matched the FAIL
lines in which the self-tests report the bad inputs they reject. c2d507d
has the verdict read one status line a step; a full `make signoff` of it
has not run. The figures
below come from release_2 unless a row names another run. What stays open
is listed under "What is closed and what is open".

After the tag the partition bench gained the case link_read_wait, run in
the one_bank run: a tail removal whose P read finds its bank queue full,
twelve times, each followed by a walk of every level. It fails on the
mutant at obr_book.sv line 835 (the test of P's returned word inverted),
which no check had caught, and `make mutant-test-link`, run by CI, shows
that it does (`runs/verification_7.rst`). No RTL changed.

RTL freeze was declared at bd8dfdf and lifted for release 1.1's changes,
each of whose RTL commits names its finding. Figures below are from the commit and
run named, and `signoff/pending` lists every open item with its figure.
Timing is at SS (0.63 V, 100 C) with 5% OCV, the 10% derate on the
typical-only SRAM views and 33 ps of setup uncertainty; hold is at FF. Figures
that rest on the partition's timing views, the SRAMs' typical-only models, the
SRAM power estimates or the single-node partition model of the top's IR are
estimates (`doc/estimates.rst`).

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| obr_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (after `--record`); `--release` 29 checks with the lock | 57614eb's RTL, flow of d33935c, release_5 |
| obr_part setup and hold | 1.111 ns at SS, hold at FF | setup +25.3 ps (SS), +240.9 (TT), +310.9 (FF); hold +13.6 ps (FF), +22.3 (TT), +35.4 (SS); shift setup +4.59 ns | release_5 |
| obr_part routing and DRC | no overflow, no DRC | global overflow 0; 0 router violations, 0 opens of 54,175 signal nets, 0 shorts; 0 drc markers judged (49 of 242 windows) | release_5 |
| obr_part static IR at the workload | 0.6% | 0.399% on VSS (2.79 mV), 0.383% on VDD; own script 0.383% on VDD, 0.479% at 1.25 times peak | release_5 |
| obr_part outline | 54% utilization | 56.8% on a 218.9 x 109.6 um core (220 x 110 um), 53,517 placed cells | release_5 |
| obr_top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (the `--record` run); `--release` 30 checks with the lock | 57614eb's RTL, flow of d33935c, release_5 |
| obr_top setup and hold | 1.111 ns at SS, hold at FF | setup +23.5 ps (SS), +177.1 (TT), +254.7 (FF), TNS 0; hold +8.0 ps (FF), +18.5 (TT), +27.9 (SS); shift setup +3.29 ns (sign-off's extraction, after two ECO rounds) | release_5 |
| obr_top routing and DRC | no overflow, no DRC | global overflow 0; detailed routing converged in 8 rounds, the ECOs' in 6 and 4; 0 router violations, 0 opens of 32,181 signal nets, 0 shorts, 0 drc markers judged (540 of 2,697 windows); lvs passes | release_5 |
| obr_top port skew | within 5% of the period of the mean | 43.0 ps (SS), 48.2 (TT), 48.7 (FF) against 55.6, 0 of 1,204 port registers over | release_5 |
| clock transition | 60 ps at TT | top 32.0 ps worst of 4,706 clock pins; partition 59.5 ps | release_5 |
| slew | 320 ps | no pin over at any corner at either level (top worst 312.3 ps at SS) | release_5 |
| static IR at the workload, top | 1.8% | VDD_SW 1.495%, VDD 1.232%, VSS 1.491% | release_5 |
| static IR at 1.25 times peak | 3% per rail, 0.75% of it the partition's | partition 0.479%; top VDD 1.416%, VDD_SW 1.778% against 2.25% (own script) | release_5 |
| flat timing | met across the hierarchy | met in func and shift at SS and FF; worst hold 38.1 ps at SS and 9.8 ps at FF (own script) | release_5 |
| die area | 268,540 um2 (goal) | 926 x 290 um, 268,540 um2, goal met | release_5 |
| SLVT share | at most 32% of cells | partition 6.96%, top 0.00%, chip 6.49% | release_5 |
| events per venue, peak load | one every 4 cycles | 4.00 cycles at both levels on the workload, and 4.00 in full_store's three windows at a full node store (6.00 on 1.0, finding F1); one_bank: 5.49 on re-queues whose neighbours and new tail share a node bank, 8.09 with the node there too, 8.11 on re-queues on their own level with every word in one bank, 4.72 on a book in even nodes only (findings S6, C6; the plan's Bank load section gives their bounds) | 6fcd43c, signoff bench |
| back-to-back events on one level | one every 8 cycles | 4.00 cycles | signoff bench |
| own-order latency | at most 16 cycles | 15 cycles (12 for venues 0 to 3); own orders to one venue every 4 cycles wait 0 cycles on 3 credits (own_rate; 128 wait cycles on 1.0's 2 credits, finding E2) | 6fcd43c, obr_top_tb own_latency and own_rate |
| partition cells | estimate 24,000 | 49,580 synthesized, 53,517 placed | release_5 |
| top cells | estimate 12,000 | 21,936 synthesized, 30,678 placed at the top (partitions not counted) | release_5 |
| line and branch coverage | 90% | obr_part 100% and 100% (1,396 lines, 589 branches); obr_top 99.944% and 99.48% | 57614eb, verification_6 |
| mutants caught | 85% of 30, 70% of 20 | obr_part 28 of 30 and 20 of 20, survivors 25 (equivalent, verification_2) and 29 (equivalent in the book, verification_5); obr_top 27 of 30 and 18 of 20, survivors 14, 25 and 109 argued equivalent (verification_2), 24 equivalent at the ports (verification_6), and 98, which needs 2^47 adds and is caught only by a directed test with a deposit, outside sign-off (verification_3, verification_4). Outside the draw, the partition mutant at obr_book.sv:835 is caught by link_read_wait (`make mutant-test-link`, verification_7) | 57614eb, verification_6; 63c793c, verification_7 |
| scan chains | every chain flushes, rail on and off | the partition's 4 chains (7,043 flops), and the top's 36 chains with VDD_SW on and with it off (4,594 top flops and 7,043 in each partition), 0 mismatches, on the placed netlists (3_place) | release_5 |
| four-state simulation | no unknown at an always-on register, clock gate enable or output with the rail off | RTL: passes at both levels; final netlists (53274f0's bench): 32,878 always-on registers, 16 clock gate pins, 205 output bits and 404 clamps known in each of 2,215 cycles (1,211 with the clamps on), no buffer between a switched output and its clamp, and traffic on all eight venues matches the model after power-up; the self-test fails on a netlist with one clamp bypassed. With d33935c's bench the same netlists failed (unknowns in 579 of 1,179 clamped cycles, from the bench's power-up model, `runs/release_5.rst`) | release_5 |

CI (`.ci/run`, which calls `make test`, with `make formal` and its
self-test) passed on 8a5b9ba, with link_read_wait and `make
mutant-test-link`, from a clean clone with an empty HOME on this machine in
23 minutes (1,391 s); it passed on 76023f9 (the v1.1 tag) from a clean clone with an
empty HOME on this machine in 29 minutes, on d33935c in about 40 minutes beside release_5's sign-off runs and top
flow (0b1f782 changes records only), on 57614eb in about 34 minutes beside
release_4's partition sign-off, and on
f05b6cb and a922806 in about 18 minutes each, beside release_3's runs.
The run before them failed at the formal self-test, which read sby's
output with a fixed prefix width; c40fb9a fixed that. CI passed on 84d8963
in 33 minutes and on 02cebff in 16, run the same way.

## What is closed and what is open

Closed by release_2 (`make signoff` of 84d8963 from a clean checkout):

- obr_top sign-off: SIGNOFF PASS with one scripted ECO round on the routed
  top, against sign-off's extraction (61 slew buffers, 24 resized cells,
  63 hold buffers, 330 nets rerouted, 0 router violations after 6 rounds).
  The top's tree stage now buffers the one far register itself, and one
  round sufficed where top_route_8 took two.
- Flat timing on the final layouts, in func and shift at SS and FF.
- Release 1.0: `make signoff` of one commit ended with SIGNOFF PASS at both
  levels and every own check passing, and `signoff run --release` passed at
  both levels with the lock. The target's own exit status was wrong (above). `make handoff` wrote all 22 hand-off views
  from that build.

Closed by release_5 (57614eb's RTL, flow of d33935c, `runs/release_5.rst`):

- Release 1.1, tagged v1.1: SIGNOFF PASS at obr_part (29 checks, and 29
  with `--release` and the lock) and at obr_top (29 checks in its
  `--record` run, and 30 with `--release` and the lock). Every own check
  passed on the build: phys with flat timing, both activity runs, scan-sim,
  fourstate and netsim (with 53274f0's bench), and the four self-tests each
  failed their bad input. `make handoff` wrote all 30 views, its UPF
  resolved on the final netlist (404 clamps on 18 enable nets). The make
  run was stopped in the top's detailed routing, and the top's steps of
  `make signoff` were then run one by one on the same build, so the make
  target's own verdict did not run.

Open, or not run:

- Finding W4: an add that finds no hash place is dropped when it comes in
  the slot of a place step that goes on to a successful move, or before the
  mover has tried the movable resident, although the move frees a stash
  entry up to about 30 slots later. Waiting for the mover to try every
  entry with every resident removed the drop but stalled the venue for up
  to about 128 cycles on each add dropped at a full stash, and was not
  taken. The model's mover places such an entry at once, so no bench window
  covers it; the failing case is in the design review.
- `make signoff` at 84d8963 exits 1 with every step passing (its status
  check read the self-tests' FAIL lines). The fix, c2d507d, was tried on
  the release's status files, and its own-check loop ran again on the
  release build with every target passing and the verdict exiting 0; a full
  `make signoff` of it from a clean checkout has not run (release_3's was
  stopped at the top's failing sign-off, before its verdict). A dry run
  (`make -n`) of signoff-own writes status lines, since recipe lines that
  name `$(MAKE)` still run.

- The partition's static IR: 0.399% (VSS) and 0.383% (VDD) on release_5
  (0.367% on release_3, 0.354% on 1.0), against the 0.6% limit; the worst
  points are the dummy clock loads beside two fifth-level tree buffers
  (clkbuf_5_16__f_clk_core, clkbuf_5_24__f_clk_core), inside the logic,
  where the ECO's strap rule for leaf buffers does not reach
  (`part_margins` in `signoff/pending`). The top's
  hold at FF on release_3 (+4.2 ps, from a partition output through the
  views) was under 1.0's +10.1 ps and has not been read.
- The partition's mutant survivor 29 (obr_node_queue.sv:157, in the
  registered search's next-state view) is argued equivalent in the book
  (verification_5); `make formal` fails on it at the module level.
- `make mutant-tests` fails: the directed refill_timing reads 11 cycles
  from issue to update on a copy with the top's mutant 105 of
  the 1.0 draw (obr_freelist.sv:71, bank 0 refills with one free node or none) as on
  the RTL, so that mutant is not caught there (verification_7). Sign-off's
  draw on 57614eb does not have it among its survivors
  (`mutant_tests_105` in `signoff/pending`).
- link_read_wait has run on the RTL only: sign-off's gatesim, which runs
  every bench run on the synthesized and final netlists, has not run since
  it was added (no layout build on this machine).
- The top's mutant survivor 98 changes behaviour only after 2^47 adds; it
  is caught by a directed test with a deposit (`make mutant-tests`), which
  sign-off's flat mutant netlist cannot run. On 57614eb, survivors 14, 25
  and 109 of the top and 25 of the partition rest on the written proofs of
  verification_2, rechecked against the changed files, and the top's new
  survivor 24 (the APB slave's field clear in reset) on verification_6.
- The rates of findings S6 and C6 (one_bank, above) and of H4 (a full store
  with every word in one bank, derived at 4.5 cycles an event), and the cell
  limits rows, each in `signoff/pending`. Six changes were worked through the
  bank model (`model/bank_model.py`); none reaches 4.00 on the one-bank
  patterns within the partition's area.
- BOOK_SEL is acknowledged within 30 cycles only while the operations ahead
  of it keep to 4 cycles. Behind one-bank re-queues an operation takes up to
  10 cycles, so the bound is 6 + 6 x 10 = 66 cycles for the six operations
  that can be ahead of the read (finding H7).
- The flow's UPF names RTL objects (finding F3). The hand-off UPF is
  written from the final netlist and checked against it by `make handoff`.
- Sign-off's drc ran its deck on a sample of windows (540 of the top's
  2,697 and 49 of the partition's 242); the other windows were not run.
  lvs traces metal and vias to the cells' pins: the kit has no LVS deck, and
  no device was extracted.
- Sign-off's extraction serves SS, TT and FF with one set of RC rules, so the
  three SPEF files of each level in the hand-off are the same file.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, the ASAP7 platform), OpenSTA (`sta`), Verilator, Icarus Verilog and Python 3.

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and cases, SRAM model test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, `make mutant-test-link`, the partition flow through placement with its checks, the floorplan check, the reset copy check, and `signoff run --early` at both levels |
| `make signoff` | both levels rebuilt to GDS (`part-final`, the partition's final views, `top-final`), the full `signoff run` at each level (the partition's beside the top's flow), and the project's own checks (each target's output in `build/signoff/status/TARGET.log`); `signoff-verdict` then fails unless every status line reads PASS |
| `make part-place`, `part-cts`, `part-route`, `part-final` | partition stages under `build/obr_part/` |
| `make part-abstract` | the partition's LEF and one Liberty view a corner, from `PART_ABSTRACT_SOURCE` (default 6_final) |
| `make top-place`, `top-cts`, `top-route`, `top-final` | top stages under `build/obr_top/` |
| `make part-check-floorplan`, `make top-check-floorplan` | the project's floorplan and scan checks on the placed databases |
| `make phys`, `make phys-selftest` | utilization, SLVT share, clock latency, IR drop and flat timing, and their self-test |
| `make scan-sim`, `make fourstate` | the scan shift simulation and the four-state simulation, each with a `-selftest` target |
| `make netsim`, `make netsim-selftest` | the four-state simulation of the final netlists with the switched rail off and then powered up, and its self-test on a netlist with one clamp bypassed |
| `make handoff` | the hand-off views under `build/handoff/` with a manifest: SDCs for each level, mode and corner with numeric port delays, each loaded in plain sta, and a UPF written from the final netlist and resolved on it |
| `make top-final-image` | the routed top's layout pictures |
| `make sram_model` | the test of the project's SRAM model |
| `make mutant-tests` | `mutant-tests-directed` (two directed partition tests, run on the RTL and on copies with two of the top's mutants of the 1.0 draw, 97, which later draws number 98, and 105) and `mutant-test-link` (obr_part_tb's link_read_wait on the RTL and on a copy with the obr_book.sv:835 mutant); each test must pass on the RTL and fail on its mutant. It fails at present: 105 is not caught (below) |
| `python3 model/bank_model.py` | the node-store bank model: cycles per event of each bank-load pattern under each candidate change |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.
