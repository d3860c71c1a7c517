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

![obr_part routed: the SRAM columns H0, H1, N0, N1 and L with the logic east of them](runs/obr_part_route.png)

![obr_part placed: the SRAM columns H0, H1, N0, N1 and L with the hash and node channels, pins along the south edge](runs/obr_part_place.png)

![obr_top placed: eight partitions in two rows around the spine, with the keep-out at the domain boundary](runs/obr_top_place.png)

![obr_top routed: signal wiring of the spine's west 300 um](runs/obr_top_route.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface note
(`doc/interface.rst`) and the design review table (`doc/design_review.rst`).
Run records are in `runs/`.

## Status

obr_part is signed off: its full sign-off run on the routed layout after the
ECO stage ends in SIGNOFF PASS (signoff_part_3). The build was later lost
with its machine, and rebuilding the partition from a clean checkout on a
new machine repeated every routing round and every sign-off figure
(signoff_part_4).

obr_top is not signed off. Its first full sign-off run with a verdict
(signoff_top_4, on the layout of top_route_4) ends in SIGNOFF FAIL: 22
checks pass, routing and drc fail in one 3.5 x 11 um box at the west feed
pins, and ir, lvs, slack, clocks and electrical are open. Setup is met at
every corner; hold misses at the feed inputs. No ECO layout of the top
exists yet.

RTL freeze is declared at bd8dfdf (the partition's files last changed in
48dde35). Later commits change flows, constraints, records and documents only.

Figures are from the commit and run named; the runs are recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with 5% OCV, the 10% derate on the
typical-only SRAM views and 33 ps of setup uncertainty; hold is at FF.
Figures that rest on the partition's timing views or the SRAMs' typical-only
models are estimates.

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| obr_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | layout of part_eco_1, signoff_part_3; rebuilt at 50f50cd, signoff_part_4 |
| obr_part setup and hold | 1.111 ns at SS, hold at FF | setup +22.7 ps (SS), +239.4 (TT), +279.6 (FF); hold +3.5 ps (FF), +14.9 (TT), +35.3 (SS); shift setup +4.60 ns, hold as func (sign-off, extracted) | signoff_part_4 |
| obr_part routing | no overflow, no DRC | 0 overflow; 0 detailed-routing violations; sign-off drc (49 of 242 windows) and routing pass | part_route_2, part_eco_1, signoff_part_4 |
| obr_part static IR at the workload | 0.6% | 0.354% (2.48 mV); own script 0.420% at 1.25 times | signoff_part_4, phys_4 |
| obr_part outline | 54% utilization | 54.13% placed (218.9 x 109.6 um core, 220 x 110 um die), 56.2% routed | phys_4, signoff_part_4 |
| die outline at 54% | measured | partition about 224 x 112 um at its routed area of 13,481 um2, which gives a die of about 942 x 294 um (0.277 mm2); the die built is 926 x 290 um (0.269 mm2) on 220 x 110 um partitions | part_route_2, signoff_top_4 |
| obr_top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 pass; routing and drc fail at the west feed pins; ir, lvs, slack, clocks, electrical open | 9417558 pending rows (layout of top_route_4, flows of d854b2a), signoff_top_4 |
| obr_top setup and hold | 1.111 ns at SS, hold at FF | setup +10.4 ps (SS), +163.9 (TT), +234.4 (FF), output setup +209 ps; hold -36.8 ps at FF (214 endpoints, TNS -1.198 ns) and -14.3 ps at TT, feed inputs into the skid entries (sign-off, extracted) | signoff_top_4 |
| obr_top routing | no overflow, no DRC | global overflow 0; detailed routing stopped at 15 rounds with 256 violations, all at the west feed pins; sign-off drc 22 markers there (540 of 2,697 windows) | top_route_4, signoff_top_4 |
| flat timing | setup and hold met across the hierarchy | func SS setup -37.5 ps into u_part_7's event inputs; func FF hold -27.7 ps at u_part_2's reset register, top -1.2 ps; shift SS met | phys_4 |
| SLVT share | at most 32% of cells | partition 7.90%, top 0.00%, chip 7.36% (routed) | phys_4 |
| events per venue, peak load | one every 4 cycles | 4.00 cycles at both levels | signoff bench, signoff_part_4, signoff_top_4 |
| back-to-back events on one level | one every 8 cycles | 4.00 cycles | signoff bench |
| own-order latency | at most 16 cycles | 15 cycles (12 for venues 0 to 3) | obr_top_tb own_latency, signoff_top_4 |
| partition cells (estimate) | 24,000 | 49,070 synthesized, 51,930 placed | signoff_part_4 |
| top cells (estimate) | 12,000 | 22,041 synthesized, 29,969 placed | signoff_top_4, phys_4 |
| static IR drop at 1.25 times peak load | 3% per rail, 0.75% of it the partition's | partition 0.420% (own script); top VDD_SW 3.827%, VDD 3.553% (own script, against 2.25%); sign-off at the workload VDD_SW 3.26%, VDD 2.97%, VSS 3.41% (against 1.8%) | phys_4, signoff_top_4 |
| clock latency and skew | not specified | partition 0.255 to 0.296 ns at SS, 41 ps of skew; top clk_core 0.836 to 0.994 ns at SS (158 ps), 0.490 to 0.629 ns at FF (own script); top port skew up to 88.6 ps against 55.6 ps on 285 port registers (sign-off) | phys_4, signoff_top_4 |
| line and branch coverage | 90% | obr_part 100% and 100%; obr_top 99.94% and 99.46% | signoff_part_4, signoff_top_4 |
| mutants caught | 85% of 30, 70% of 20 | obr_part 29 of 30 and 20 of 20; obr_top 27 of 30 and 17 of 20 | signoff_part_4, signoff_top_4 |
| scan chains | every chain flushes, rail on and off | routed partition and top: every chain flushes with VDD_SW on and with it off | phys_4 |
| four-state simulation | no control output unknown after reset | passes at both levels on the RTL (Icarus 13) | `make fourstate` |

CI (`make test`) passed on 9417558 from a clean clone with an empty HOME in
25 minutes, beside other runs. Later commits change records, documents, one
self-test case and pending rows.

## What is open

- obr_top routing and drc: detailed routing stopped at its 15-round bound
  with 256 violations in one box at the west feed pins, where hold repair
  after the tree put 1,131 hold buffers on the input ports' nets within
  12 um of the edge. Sign-off's drc finds 22 spacing markers there, and lvs
  37 shorts.
- obr_top clock tree: the west branch buffers drive up to 24 leaves over
  100 um each, so the port registers' arrivals spread (port skew 88.6 ps
  against 55.6 on 285 registers), and the input ports' hold (-36.8 ps at FF
  on 214 endpoints) needs delay at FF that setup at SS cannot spare. Smaller
  west branches with short wires are the next change (top_route_4).
- obr_top slew: 110 pins over 320 ps at SS, worst 791 ps. The ECO stage
  repairs them, and hold, against sign-off's extraction; on this layout its
  detailed routing did not finish (top_route_4).
- obr_top static IR: VDD_SW 3.26%, VDD 2.97% and VSS 3.41% against 1.8%
  (sign-off). The partitions' own M6 pins take 1.13% in sign-off's model;
  larger via arrays between M7, M8 and M9 give 2.59% in the project's own
  analysis (top_ir_2) and are the next grid change, which DRC must check
  first.
- obr_top lvs: 3,800 n-wells reach no tap. The positions printed lie in a
  partition on VDD_SW; the cause is not known.
- Flat timing: -37.5 ps into u_part_7's event inputs at SS, and -27.7 ps of
  hold at FF at u_part_2's reset register, which the levels' own runs do
  not see.
- The router can stop on SE pins of untouched scan flops during an ECO
  (DRT-1231); the ECO stage frees the nets around the named cells and routes
  again, and the cause is not known.
- The own-order rate of one east venue on its 2 own credits (review finding
  E2), and the bank-bound event rates (S6 and C6).
- Cells are about twice the estimates (49,070 partition, 22,041 top). The
  locked cell limits misstate the specification; they stay listed
  (limits_cells_*).
- Mutant survivors: partition 25 (argued in Verification 1); top 14, 97, 105
  and 109 (argued in Verification 1) and 19 and 25 (argued equivalent in
  signoff_top_1).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, the ASAP7 platform), OpenSTA (`sta`), Verilator, Icarus Verilog and Python 3.

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and cases, SRAM model test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its checks, the floorplan check, the reset copy check, and `signoff run --early` at both levels |
| `make signoff` | both levels rebuilt to GDS (`part-final`, the partition's final views, `top-final`), the full `signoff run` at each level, and the project's own checks; it fails at the end if any step failed |
| `make part-place`, `part-cts`, `part-route`, `part-final` | partition stages under `build/obr_part/` |
| `make part-abstract` | the partition's LEF and one Liberty view a corner, from `PART_ABSTRACT_SOURCE` (default 6_final) |
| `make top-place`, `top-cts`, `top-route`, `top-final` | top stages under `build/obr_top/` |
| `make part-check-floorplan`, `make top-check-floorplan` | the project's floorplan and scan checks on the placed databases |
| `make phys`, `make phys-selftest` | utilization, SLVT share, clock latency, IR drop and flat timing, and their self-test |
| `make scan-sim`, `make fourstate` | the scan shift simulation and the four-state simulation, each with a `-selftest` target |
| `make sram_model` | the test of the project's SRAM model |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.
