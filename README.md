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
ECO stage ends in SIGNOFF PASS (signoff_part_3, 28 checks). obr_top is not
signed off. It was rebuilt on the partition's final views and routed to GDS
with no router violation (top_route_3); its sign-off run on that layout
(signoff_top_2) was stopped before a verdict, and its open items are below.

RTL freeze is declared at bd8dfdf (the partition's files last changed in
48dde35). Later commits change flows, constraints, records and documents only.

Figures are from the commit and run named; the runs are recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with 5% OCV, the 10% derate on the
typical-only SRAM views and 33 ps of setup uncertainty; hold is at FF.

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| obr_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | 4ecea28 (layout of part_eco_1, ECO of 49a3a5e), signoff_part_3 |
| obr_part setup and hold | 1.111 ns at SS, hold at FF | setup +22.7 ps (SS), +239.4 (TT), +279.6 (FF); hold +3.5 ps (FF), +14.9 (TT), +35.3 (SS); shift setup +4.60 ns, hold as func (sign-off, extracted) | signoff_part_3 |
| obr_part routing | no overflow, no DRC | 0 overflow; 0 detailed-routing violations; sign-off drc and routing pass | part_route_2, part_eco_1, signoff_part_3 |
| obr_part static IR at the workload | 0.6% | 0.354% (2.48 mV) | signoff_part_3 |
| obr_part outline | 54% utilization | 54.13% placed (220 x 110 um), 56.2% routed | phys_2, signoff_part_3 |
| obr_top sign-off | SIGNOFF PASS | no verdict: stopped after 25 checks; 20 pass; electrical, slack, clocks and lvs open; ir and power not usable (the partition's run was being repeated) | d40c0b4 (layout of top_route_3), signoff_top_2 |
| obr_top setup and hold | 1.111 ns at SS, hold at FF | setup -36.0 ps (7 endpoints, TNS -0.113 ns), output setup -18.3 ps; hold -49.1 ps FF (105 endpoints, TNS -0.862 ns), -25.7 ps TT; the top had no ECO (sign-off, extracted) | signoff_top_2 |
| obr_top routing | no overflow, no DRC | global overflow 9; 0 detailed-routing violations in 10 rounds; sign-off routing passes, no short | top_route_3, signoff_top_2 |
| flat timing | setup and hold met across the hierarchy | see phys_3 | phys_3 |
| SLVT share | at most 32% of cells | partition 7.90%, top 0.00%, chip 7.40% (routed) | phys_3 |
| events per venue, peak load | one every 4 cycles | 4.00 cycles at both levels | signoff bench, signoff_part_3 |
| back-to-back events on one level | one every 8 cycles | 4.00 cycles | signoff bench |
| own-order latency | at most 16 cycles | 15 cycles (12 for venues 0 to 3) | obr_top_tb own_latency |
| partition cells (estimate) | 24,000 | 49,070 synthesized, 51,930 placed | signoff_part_3 |
| static IR drop at 1.25 times peak load | 3% per rail, 0.75% of it the partition's | partition 0.354% at the workload (sign-off); top VDD_SW 3.26%, VDD 2.97%, VSS 3.41% at the workload on top_route_2 (sign-off, against 1.8%); own script VDD_SW 3.83%, VDD 3.55% at 1.25x on top_route_2 | signoff_part_3, signoff_top_1, phys_2 |
| clock latency and skew | not specified | partition 0.255 to 0.296 ns at SS, 41 ps of skew; top clk_core 0.841 to 0.985 ns at SS (144 ps), 0.490 to 0.618 ns at FF (own script); top port skew up to 73.8 ps against 55.6 ps on 253 port registers (sign-off) | phys_3, signoff_top_2 |
| line and branch coverage | 90% | obr_part 100% and 100%; obr_top 99.94% and 99.46% | signoff_part_3, signoff_top_1 |
| mutants caught | 85% of 30, 70% of 20 | obr_part 29 of 30 and 20 of 20; obr_top 27 of 30 and 17 of 20 | signoff_part_3, signoff_top_1 |
| scan chains | every chain flushes, rail on and off | routed partition and top: every chain flushes with VDD_SW on and with it off | phys_3 |
| four-state simulation | no control output unknown after reset | passes at both levels on the RTL (Icarus 13) | 48dde35, `make fourstate` |

CI (`make test`) passed on 8080bd7 from a clean clone with an empty HOME in
38 minutes. Later commits change the ECO stage, the top's routing hook,
records, pending rows and documents.

## What is open

- obr_top timing: setup -36 ps on 7 feed input endpoints, output setup
  -18 ps, hold -49 ps on scan inputs of merge 0's entries, and 191 pins over
  the slew limit. The ECO stage, which repairs these against sign-off's
  extraction, has not yet produced a top layout. scan_in[35] meets a scan
  flop with no port buffer.
- obr_top clock tree: 253 port registers sit up to 73.8 ps from the mean
  arrival (at most 55.6); merge 0's output registers, now 90 to 180 um from
  the west edge, are late. One clock pin sees 67 ps of transition at TT.
- obr_top static IR: the last valid sign-off figures are VDD_SW 3.26%, VDD
  2.97% and VSS 3.41% against 1.8% (top_route_2). Sign-off feeds each
  partition's load into one node at its centre, so the partitions' own M6
  pins take 1.13% before the top's grid carries any current; larger via
  arrays between M7, M8 and M9 give 2.59% in the project's own analysis
  (top_ir_2), and are the next grid change.
- obr_top lvs: 3,800 n-wells reach no tap at the east partitions' positions.
- obr_top sign-off run with a verdict: drc, mutants, levels, goals and record
  of signoff_top_2 were not reached.
- The router can stop on SE pins of untouched scan flops during an ECO
  (DRT-1231); the ECO stage frees the nets around the named cells and routes
  again, and the cause is not known.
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
