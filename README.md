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

![obr_top routed after its ECO (top_route_8): eight partitions in two rows around the spine, the keep-out at the domain boundary](runs/obr_top_route_die.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface note
(`doc/interface.rst`), the integration note (`doc/integration.rst`), the note
of estimated figures (`doc/estimates.rst`) and the design review table
(`doc/design_review.rst`). Run records and the other layout pictures are in
`runs/`.

## Status

obr_part is signed off: SIGNOFF PASS on the layout of part_eco_1
(signoff_part_3, signoff_part_5) and from clean checkouts (signoff_part_4 at
50f50cd, signoff_part_6 at 2bd177a, and the partition half of release_1, a
`make signoff` of 29c26b2 on a new machine), where `signoff run --release`
also passed (29 checks, the lock among them).

obr_top is not signed off. Its layout of top_route_8 (clamps beside their
pins from the floorplan on, the grid of top_ir_5, two ECO rounds) met setup
(+15.2 ps), hold (+9.9 ps), slew, clock transition, port skew and static IR
in signoff_top_8, but that run's verdict was lost with its machine before it
was read. The top half of release_1 routed with no global overflow and 0 detailed
routing violations in eight rounds; its ECO, sign-off run and the own checks
had not run when these figures were written. Release 1.0 is not named.

RTL freeze is declared at bd8dfdf. Later commits change flows, constraints,
benches, records and documents only. Figures below are from the commit and
run named, and `signoff/pending` lists every open item with its figure.
Timing is at SS (0.63 V, 100 C) with 5% OCV, the 10% derate on the
typical-only SRAM views and 33 ps of setup uncertainty; hold is at FF. Figures
that rest on the partition's timing views, the SRAMs' typical-only models, the
SRAM power estimates or the single-node partition model of the top's IR are
estimates (`doc/estimates.rst`).

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| obr_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 50f50cd, signoff_part_4; 838e229, signoff_part_5; 2bd177a, signoff_part_6; 29c26b2, release_1 |
| obr_part setup and hold | 1.111 ns at SS, hold at FF | setup +22.7 ps (SS), +239.4 (TT), +279.6 (FF); hold +3.5 ps (FF), +14.9 (TT), +35.3 (SS); shift setup +4.60 ns | signoff_part_5 |
| obr_part routing and DRC | no overflow, no DRC | 0 overflow, 0 router violations, 0 drc markers (49 of 242 windows) | part_route_2, signoff_part_5 |
| obr_part static IR at the workload | 0.6% | 0.354% (2.48 mV); own script 0.420% at 1.25 times peak | signoff_part_5, phys_7 |
| obr_part outline | 54% utilization | 54.13% placed on a 218.9 x 109.6 um core (220 x 110 um), 56.2% routed | phys_7, signoff_part_5 |
| obr_top sign-off | SIGNOFF PASS | not decided: signoff_top_8 saw 26 checks pass (ir and electrical among them) and its verdict was lost; signoff_top_7 was SIGNOFF OPEN with ir and electrical open | 5c0ea05, signoff_top_8; cd674c1, signoff_top_7 |
| obr_top setup (top_route_7) | 1.111 ns at SS | +12.4 ps (SS), +172.2 (TT), +249.0 (FF), TNS 0; shift +3.55 ns (sign-off, extracted, after the ECO) | signoff_top_7 |
| obr_top hold (top_route_7) | met at FF | +8.0 ps (FF), +17.8 (TT), +20.5 (SS), func and shift | signoff_top_7 |
| obr_top setup and hold (top_route_8) | 1.111 ns at SS, hold at FF | setup +14.1 ps (SS), +170.1 (TT), +250.8 (FF); hold +9.5 ps (FF), +15.6 (TT), +17.3 (SS); shift setup +3.21 ns, after the first ECO round; +15.2 and +9.9 ps after the second | top_route_8, signoff_top_8 |
| obr_top routing and DRC | no overflow, no DRC | 0 overflow; detailed routing converged in 5 rounds, the ECO's in 7; 0 router violations, 0 drc markers (540 of 2,697 windows); lvs passes | top_route_7, signoff_top_7 |
| obr_top port skew | within 5% of the period of the mean | 28.1 ps (SS), 16.1 (TT), 10.1 (FF) against 55.6, none over | signoff_top_7 |
| clock transition | 60 ps at TT | 53.9 ps worst of 4,704 clock pins | signoff_top_7 |
| slew | 320 ps | no pin over at any corner after the first ECO round of top_route_8 (worst 316.8 ps); 177 clamp inputs up to 961 ps in signoff_top_7 | top_route_8, signoff_top_8 |
| static IR at the workload, top | 1.8% | passes on each rail in signoff_top_8 (VDD_SW 1.485%, VSS 1.481% after the first ECO round of top_route_8); 1.90, 1.99 and 1.89% in signoff_top_7 | top_route_8, signoff_top_8 |
| static IR at 1.25 times peak | 3% per rail, 0.75% of it the partition's | partition 0.420%; top VDD 1.404%, VDD_SW 1.763% against 2.25% (own script) | phys_8 |
| flat timing | met across the hierarchy | met in func and shift at SS and FF: setup +22.7 ps (partitions) and +30.6 ps (top) at SS, hold +10.1 ps at FF | phys_7 |
| die area | 268,540 um2 (goal) | 926 x 290 um, 268,540 um2, goal met | signoff_top_7 |
| SLVT share | at most 32% of cells | partition 7.90%, top 0.00%, chip 7.38% | phys_7 |
| events per venue, peak load | one every 4 cycles | 4.00 cycles at both levels on the workload; 4.6 cycles with only even nodes live and 5.6 to 7.5 on re-queues whose neighbours and new tail share a node bank (findings S6, C6); 6.00 with a full node store on delete-and-add (finding F1) | signoff bench, verification_2 |
| back-to-back events on one level | one every 8 cycles | 4.00 cycles | signoff bench |
| own-order latency | at most 16 cycles | 15 cycles (12 for venues 0 to 3); one east venue takes one own order per 4.5 cycles on its 2 credits (finding E2) | obr_top_tb own_latency, signoff_top_7 |
| partition cells | estimate 24,000 | 49,070 synthesized, 51,930 placed | signoff_part_5 |
| top cells | estimate 12,000 | 22,041 synthesized, 35,167 standard cells in the flow's count after the ECO | signoff_top_7, top_route_7 |
| line and branch coverage | 90% | obr_part 100% and 100%; obr_top 99.94% and 99.46% | signoff_part_5, signoff_top_7 |
| mutants caught | 85% of 30, 70% of 20 | obr_part 29 of 30 and 20 of 20; obr_top 27 of 30 and 17 of 20; every survivor argued (verification_2); 97 and 105 killed by directed partition tests outside sign-off (verification_3) | signoff_part_5, signoff_top_7 |
| scan chains | every chain flushes, rail on and off | the partition's chains, and the routed top's with VDD_SW on and with it off (4,592 top flops and 6,964 in each partition on their chains) | phys_5, phys_7 |
| four-state simulation | no unknown at an always-on register, clock gate enable or output with the rail off | RTL: passes at both levels; final netlists of top_route_7 and signoff_part_4: every always-on register, clock gate pin, output and clamp known in every cycle with the clamps on, no buffer between a switched output and its clamp, and traffic on all eight venues matches the model after power-up | phys_5, netsim_3 |

CI (`make test`) passed on 29c26b2 from a clean clone with an empty HOME in
31 minutes, beside the release run. Later commits change mk/signoff.mk,
records and documents, none of which CI runs.

## What is closed and what is open

Closed in this pass, on the layout of top_route_8:

- Slew at the clamp inputs. Each clamp is placed beside its partition pin
  (at most 4.7 um) from the floorplan on, so the dont-touch nets from the
  switched partitions' outputs are short, and no pin is over 320 ps after the
  ECO.
- Static IR at the workload. A second M5 pair in each boundary channel, no
  rows there outside the spine, and M8 tracks given to each half's own nets
  (top_ir_5) brought VDD_SW and VSS to 1.48%, and clock buffers at row ends
  moved onto their straps closed VDD. The own check at 1.25 times peak meets
  2.25% on both top rails (phys_8).
- The top's tree stage buffers a register over 60 um from its leaf (the
  clock transition of venue 5's tap reset register, 66.2 ps).

Open:

- The top's sign-off verdict. signoff_top_8 lost its verdict with the
  machine, and the top half of release_1 was still routing. Flat timing was
  not run on top_route_8.
- Release 1.0 is not named: it needs `make signoff` of one commit to end
  with SIGNOFF PASS at both levels and the own checks passing.
- The top's mutant survivors 97 and 105 are killed by directed partition
  tests (`make mutant-tests`, verification_3), which sign-off's bench does
  not run, so sign-off still counts them as survivors. Survivors 14, 19 and
  25 of the top and 25 of the partition rest on written proofs of
  equivalence (verification_2), 109 likewise.
- The rates of findings S6, C6, E2 and F1, and the cell limits rows, each in
  `signoff/pending`.
- The UPF names RTL objects (finding F3).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, the ASAP7 platform), OpenSTA (`sta`), Verilator, Icarus Verilog and Python 3.

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and cases, SRAM model test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its checks, the floorplan check, the reset copy check, and `signoff run --early` at both levels |
| `make signoff` | both levels rebuilt to GDS (`part-final`, the partition's final views, `top-final`), the full `signoff run` at each level (the partition's beside the top's flow), and the project's own checks; it fails at the end if any step failed |
| `make part-place`, `part-cts`, `part-route`, `part-final` | partition stages under `build/obr_part/` |
| `make part-abstract` | the partition's LEF and one Liberty view a corner, from `PART_ABSTRACT_SOURCE` (default 6_final) |
| `make top-place`, `top-cts`, `top-route`, `top-final` | top stages under `build/obr_top/` |
| `make part-check-floorplan`, `make top-check-floorplan` | the project's floorplan and scan checks on the placed databases |
| `make phys`, `make phys-selftest` | utilization, SLVT share, clock latency, IR drop and flat timing, and their self-test |
| `make scan-sim`, `make fourstate` | the scan shift simulation and the four-state simulation, each with a `-selftest` target |
| `make netsim`, `make netsim-selftest` | the four-state simulation of the final netlists with the switched rail off and then powered up, and its self-test on a netlist with one clamp bypassed |
| `make handoff` | the hand-off views under `build/handoff/` with a manifest |
| `make top-final-image` | the routed top's layout pictures |
| `make sram_model` | the test of the project's SRAM model |
| `make mutant-tests` | two directed partition tests, run on the RTL and on copies with the top's mutant survivors 97 and 105, each of which must fail its test |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.
