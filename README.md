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

![obr_top routed after its ECO (top_route_5): eight partitions in two rows around the spine, the keep-out at the domain boundary](runs/obr_top_route_die.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface note
(`doc/interface.rst`), the integration note (`doc/integration.rst`), the note
of estimated figures (`doc/estimates.rst`) and the design review table
(`doc/design_review.rst`). Run records and the other layout pictures are in
`runs/`.

## Status

obr_part is signed off: SIGNOFF PASS on the layout of part_eco_1
(signoff_part_3), repeated exactly from a clean checkout on a new machine
(signoff_part_4, at 50f50cd).

obr_top is not signed off. Its layout of top_route_5 after the ECO stage
(flows of da25a1e, ECO script of 85f2546, partition views of signoff_part_4)
is judged by signoff_top_6: SIGNOFF OPEN, 25 checks pass and ir, slack, clocks and electrical are open. Routing, drc, lvs, port skew and
hold pass; setup misses by 2.2 ps on 10 endpoints, 21 pins exceed the slew
limit, 2 clock pins exceed the 60 ps clock transition, and static IR is over
1.8% on every rail. Before the ECO the same layout gave signoff_top_5.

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
| obr_part sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 50f50cd, signoff_part_4 |
| obr_part setup and hold | 1.111 ns at SS, hold at FF | setup +22.7 ps (SS), +239.4 (TT), +279.6 (FF); hold +3.5 ps (FF), +14.9 (TT), +35.3 (SS); shift setup +4.60 ns | signoff_part_4 |
| obr_part routing and DRC | no overflow, no DRC | 0 overflow, 0 router violations, 0 drc markers (49 of 242 windows) | part_route_2, signoff_part_4 |
| obr_part static IR at the workload | 0.6% | 0.354% (2.48 mV); own script 0.420% at 1.25 times peak | signoff_part_4, phys_5 |
| obr_part outline | 54% utilization | 54.13% placed on a 218.9 x 109.6 um core (220 x 110 um), 56.2% routed | phys_5, signoff_part_4 |
| obr_top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 pass; ir, slack, clocks, electrical open | f3cf800 and dd5a108 pending rows, signoff_top_6 |
| obr_top setup | 1.111 ns at SS | -2.2 ps at SS on 10 endpoints (TNS -10.8 ps), own_valid into the own-order skid entries; +151.6 ps (TT), +230.4 (FF); shift +3.48 ns (sign-off, extracted, after the ECO) | signoff_top_6 |
| obr_top hold | met at FF | +9.9 ps (FF), +15.9 (TT), +21.5 (SS), func and shift; the input ports' hold is met beside the port registers | signoff_top_6 |
| obr_top routing and DRC | no overflow, no DRC | 0 overflow; detailed routing converged in 7 rounds, the ECO's in 4; 0 router violations, 0 drc markers (540 of 2,697 windows); lvs passes | top_route_5, signoff_top_5, signoff_top_6 |
| obr_top port skew | within 5% of the period of the mean | 31.3 ps (SS), 17.9 (TT), 19.5 (FF) against 55.6, none over | signoff_top_6 |
| clock transition | 60 ps at TT | 80.4 ps on 2 of 4,704 pins (clk_apb reset synchronizer) | signoff_top_6 |
| slew | 320 ps | 21 pins at SS, 7 at TT and FF, worst 757 ps at repeaters along the north margin | signoff_top_6 |
| static IR at the workload, top | 1.8% | VDD_SW 2.08%, VDD 2.48%, VSS 2.92% (sign-off) | signoff_top_5 |
| static IR at 1.25 times peak | 3% per rail, 0.75% of it the partition's | partition 0.420%; top VDD_SW 2.412%, VDD 2.933% against 2.25% (own script) | phys_5 |
| flat timing | met across the hierarchy | hold met in func and shift at SS and FF (+10.1 ps worst); shift setup met; func SS setup -130.6 ps into u_part_5's configuration write data (TNS -390.9 ps), the top's own paths +11.9 ps | phys_5 |
| die area | 268,540 um2 (goal) | 926 x 290 um, 268,540 um2, goal met | signoff_top_5 |
| SLVT share | at most 32% of cells | partition 7.90%, top 0.00%, chip 7.39% | phys_5 |
| events per venue, peak load | one every 4 cycles | 4.00 cycles at both levels on the workload; 4.6 cycles with only even nodes live and 5.6 to 7.5 on re-queues whose neighbours and new tail share a node bank (findings S6, C6); 6.00 with a full node store on delete-and-add (finding F1) | signoff bench, verification_2 |
| back-to-back events on one level | one every 8 cycles | 4.00 cycles | signoff bench |
| own-order latency | at most 16 cycles | 15 cycles (12 for venues 0 to 3); one east venue takes one own order per 4.5 cycles on its 2 credits (finding E2) | obr_top_tb own_latency, signoff_top_6 |
| partition cells | estimate 24,000 | 49,070 synthesized, 51,930 placed | signoff_part_4 |
| top cells | estimate 12,000 | 22,041 synthesized, 34,249 placed after the ECO | signoff_top_6 |
| line and branch coverage | 90% | obr_part 100% and 100%; obr_top 99.94% and 99.46% | signoff_part_4, signoff_top_6 |
| mutants caught | 85% of 30, 70% of 20 | obr_part 29 of 30 and 20 of 20; obr_top 27 of 30 and 17 of 20; every survivor argued (verification_2) | signoff_part_4, signoff_top_6 |
| scan chains | every chain flushes, rail on and off | the partition's chains, and the top's with VDD_SW on and with it off, flush (top chains 1,504, 1,504, 1,503 and 81 flops) | phys_5 |
| four-state simulation | no unknown at an always-on register, clock gate enable or output with the rail off | RTL: passes at both levels; final netlists of top_route_5 after its ECO and signoff_part_4: every always-on register, clock gate pin, output and clamp known in all 1,211 cycles with the clamps on, and traffic on all eight venues matches the model after power-up; the self-test's bypassed clamp fails | phys_5, netsim_2 |

CI (`make test`) passed on 7c858c2 from a clean clone with an empty HOME in
22 minutes, beside other runs. Later commits change the netlist
simulation's bench, records and documents, which CI does not run.

## What is closed and what is open

Closed in this pass: the top's clock tree (port skew met at every corner),
the input hold at the west pins without delay cells at the pins, routing and
drc at the top, lvs at the top (the top now places the partitions' LVT tap
cell), the scan exclusions of the plan, and the top's ECO stage, which now
converges (463 nets rerouted in 4 rounds).

Open, each listed in `signoff/pending`:

- obr_top setup: -2.2 ps at SS on 10 own-order entry inputs after the ECO.
- obr_top slew: 21 pins, repeaters at the two ends of a 226 um run along the
  die's north margin from the control channel to the boundary channel.
  Their repeaters belong in the spine.
- obr_top clock transition: 80.4 ps on 2 clock pins at TT, the worst at the
  clk_apb reset synchronizer's first stage.
- obr_top IR: VDD_SW 2.08%, VDD 2.48%, VSS 2.92% against 1.8% after the grid
  change of top_ir_3. The partitions' M6 pins carry about half the VDD and
  VSS drop in sign-off's model; a partition with wider M6 pins is the next
  change (0.288 to 0.544 um pins, top_ir_3).
- Flat setup: -130.6 ps at SS from the top's stage 3 into u_part_5's
  configuration write data, a path that the top's own timing against the
  partition's view met. The view and the flat path disagree by about 130 ps
  on the partition's inputs; the partition's input budgets and how its views
  are written are the cause to settle.
- The clamp inputs of the routed top carry always-on buffers (finding F9).
  The floorplan now holds those nets unbuffered (293c433); no routed top
  has that change yet.
- The rates of findings S6, C6, E2 and F1, and the cell limits rows.
- The UPF names RTL objects (finding F3).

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
| `make netsim`, `make netsim-selftest` | the four-state simulation of the final netlists with the switched rail off and then powered up, and its self-test on a netlist with one clamp bypassed |
| `make handoff` | the hand-off views under `build/handoff/` with a manifest |
| `make top-final-image` | the routed top's layout pictures |
| `make sram_model` | the test of the project's SRAM model |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.
