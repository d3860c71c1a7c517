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

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface note
(`doc/interface.rst`) and the design review table (`doc/design_review.rst`).
Run records are in `runs/`.

## Status

The design is not signed off. Both levels are routed to GDS at full size on
the frozen RTL. The partition's full sign-off run finished (FAIL on ir alone,
electrical open). The top's full run reported every check but drc, levels
and goals before the session's runs ended, so it has no verdict, and the top
still has routing violations at its west pins.

RTL freeze is declared at bd8dfdf (the partition's files last changed in
48dde35). Later commits change flows, constraints, records and documents only.

Figures are from the commit and run named; the runs are recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with 5% OCV, the 10% derate on the
typical-only SRAM views and 33 ps of setup uncertainty; hold is at FF.

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| obr_part sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; ir fails (0.651% against 0.6%); electrical open (26 pins up to 32 ps over the 320 ps slew limit) | b65dc0d (layout of 9fa3bae), signoff_part_2 |
| obr_part setup and hold | 1.111 ns at SS, hold at FF | setup +9.1 ps, hold +2.7 ps, func and shift, every corner (sign-off, extracted) | signoff_part_2 |
| obr_part routing | no overflow, no DRC | 0 overflow; 0 detailed-routing violations (70 min at 10 threads); sign-off drc passes | part_route_2, signoff_part_2 |
| SLVT share | at most 32% of cells | partition 7.90%, top 0.00%, chip 7.43% (routed) | phys_2 |
| obr_part outline | 54% utilization | 54.13% placed (220 x 110 um), 56% routed (13,481 um2 design area) | phys_2, part_route_2 |
| obr_top sign-off | SIGNOFF PASS | FAIL: 16 checks pass (lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, placement, grid, parasitics, corners, power, exceptions, sdc); structure, crossings, electrical, slack, macros, clocks, constrained, ir, routing and lvs fail; drc, levels and goals had not finished when the session's runs ended, so the run has no verdict | 315614e (layout of 4aff6b5), signoff_top_1 |
| obr_top setup and hold | 1.111 ns at SS, hold at FF | setup -161 ps (611 endpoints, from the west reset copy into merge 0); hold -36 ps func FF at own_ready, -60 ps shift at pready/SI (sign-off, extracted) | signoff_top_1 |
| obr_top routing | no overflow, no DRC | 0 global overflow (695 before); 3,057 detailed-routing violations after two rounds, 2,532 at the west pins; GDS written | top_route_2 |
| flat timing | setup and hold met across the hierarchy | script ran (func at SS and FF, shift at SS) and fails: 1,731 drivers without parasitics | phys_2 |
| events per venue, peak load | one every 4 cycles | 4.00 cycles at both levels | signoff bench, signoff_part_2, signoff_top_1 |
| back-to-back events on one level | one every 8 cycles | 4.00 cycles | signoff bench |
| own-order latency | at most 16 cycles | 15 cycles (12 for venues 0 to 3) | obr_top_tb own_latency |
| partition cells (estimate) | 24,000 | 49,070 synthesized | signoff_part_2 |
| static IR drop at 1.25 times peak load | 3% per rail, 0.75% of it the partition's | partition VDD 0.813% (own script; sign-off 0.651% at the workload against 0.6%), top VDD_SW 3.83%, VDD 3.55% (own script); sign-off at the workload VDD_SW 3.26%, VDD 2.97%, VSS 3.41% against 1.8% | phys_2, signoff_part_2, signoff_top_1 |
| clock latency and skew | not specified | partition 0.253 to 0.296 ns at SS, 0.150 to 0.192 ns at FF, 43 ps of skew; top clk_core 0.872 to 0.999 ns at SS, 126 ps of skew (own script); top port skew 58.6 ps against 55.6 ps on 25 port registers (sign-off) | phys_2 |
| line and branch coverage | 90% | obr_part 100% and 100%; obr_top 99.94% and 99.46% | signoff_part_2, signoff_top_1 |
| mutants caught | 85% of 30, 70% of 20 | obr_part 29 of 30 and 20 of 20; obr_top 27 of 30 and 17 of 20 | signoff_part_2, signoff_top_1 |
| scan chains | every chain flushes, rail on and off | routed partition 4 chains of 1,741; routed top all chains with VDD_SW on (off not rerun) | phys_2; simulation_1 for VDD_SW off on the first pass |
| four-state simulation | no control output unknown after reset | passes at both levels on the RTL (Icarus 13) | 48dde35, `make fourstate` |

CI (`make test`) passed on 43f8104 from a clean clone with an empty HOME in
38 minutes. It passed again on 4aff6b5 (40 minutes); later commits change records, pending rows, documents, a configuration comment and the scan simulation's netlist writer.

## What is open

- obr_part: static IR drop is 0.651% against 0.6% at the workload, at a clock
  leaf buffer in the channel between the H0 and H1 SRAM columns; straps in the
  SRAM channels are the next grid change. 26 pins exceed the slew limit by up
  to 32 ps after extraction; the ECO stage does not yet run repair_design.
- obr_part utilization after routing is 56% at the 220 x 110 um outline. At
  the routed design area of 13,481 um2, a 54% outline is about 224 x 112 um,
  which gives a die of about 940 x 293 um (5 um margins, 12 um channels, 60 um
  spine).
- obr_top detailed routing was bounded at two rounds and left 3,057
  violations, 2,532 of them at the west pins. The pins need more room or more
  layers.
- obr_top was placed and routed on the partition's tree-stage views and
  signed off with the final views; sign-off's macros check finds the LEF
  obstructions changed. The top must be rebuilt on the final views.
- obr_top timing: setup -161 ps from the west reset copy into merge 0, hold
  misses at the own-order input and the scan inputs, and 404 pins over the
  slew limit. The top had no repair after its tree and no ECO.
- obr_top configuration: the unread inputs (APB byte-address bits, reserved
  fields) are not yet listed under [[allow]], and the crossings (synchronizers,
  the APB handshake, resets, scan) have no [[crossing]] entries yet.
- obr_top static IR: VDD_SW 3.26%, VDD 2.97% and VSS 3.41% against 1.8% at
  the workload. The mesh over the partitions needs more metal or more feeds.
- obr_top clock tree: 25 port registers over the port-skew limit and 68 clock
  pins over 60 ps of transition. A scan input (scan_in[35], the clk_apb
  chain) is budgeted against clk_core in the SDC.
- obr_top routing and lvs: 228 shorts at the west pins and 3,800 n-wells
  without a tap; drc, levels and goals of the top's run did not finish.
- The top's scan shift simulation with VDD_SW off did not finish on the
  routed top (it passes with VDD_SW on).
- Flat timing across the hierarchy ran but fails: 1,731 drivers were left
  without parasitics when the partitions' SPEF was read by instance path, so
  its slack figures are not usable yet.
- The own-order rate of one east venue on its 2 own credits (review finding
  E2), and the bank-bound event rates (S6 and C6).
- Cells are about twice the estimates (49,070 partition, 22,049 top). The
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
