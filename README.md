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

The design is not signed off. This pass took both levels through scan
insertion and clock trees. The partition is routed with no routing violation
and its GDS is written; no full sign-off run was made at either level. The top reached global routing with overflow, and its detailed
routing, GDS and sign-off run are not done. RTL freeze is not declared,
because two RTL changes found in this pass are still to be made (see below).

Figures are from the commit and run named; the runs are recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with 5% OCV, the 10% derate on the
typical-only SRAM views and 33 ps of setup uncertainty; hold is at FF. Figures
marked "est." use placement parasitics.

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| obr_part setup | 1.111 ns at SS | routed: WNS -18.4 ps, TNS -209 ps on 30 of 14,528 endpoints | d107077, signoff_part_1 (signoff slack) |
| obr_part hold | met at FF | routed: -8.0 ps on 4 endpoints (L SRAM write data), func and shift; 3,522 hold buffers | d107077, signoff_part_1 |
| obr_part sign-off checks | SIGNOFF PASS | 10 of 14 checks run passed (placement, macros, grid, routing, parasitics, corners, size, sdc, constrained, exceptions); slack, clocks (64.5 ps clock transition on 3 pins against 60), electrical and structure failed; structure passed after its allow list; antenna, drc, lvs, power, ir, gatesim, equiv, rtl, crossings not run | d107077, signoff_part_1 |
| obr_part routing | no overflow, no DRC | global route 0 overflow; detailed route 0 violations (first pass 11,691, 2 h at 6 threads); GDS written | d107077, part_route_1 |
| obr_part electrical | Liberty limits met | scan_en reaches 6,974 scan flops unbuffered (292 ns transition) | d107077, signoff_part_1 |
| obr_top setup | 1.111 ns at SS | WNS -192.2 ps, TNS -2,966 ps after the tree (est.), all in u_return_3 | d107077 with the flows of b054be0, top_route_1 |
| obr_top hold | met at FF | +15.0 ps after repair (est.), 1,529 hold buffers | top_route_1 |
| obr_top routing | no overflow, no DRC | global route overflow 695 (5 rounds), 188 at best (60 rounds); not detailed-routed | top_route_1 |
| events per venue, peak load | one every 4 cycles | 4.00 cycles at both levels, every own slot live | d107077, signoff bench |
| back-to-back events on one level | one every 8 cycles | 4.00 cycles at both levels | d107077, signoff bench |
| own-order latency | at most 16 cycles | 15 cycles (12 for venues 0 to 3) | d107077, obr_top_tb own_latency |
| partition cells (estimate) | 24,000 | 49,303 synthesized, 51,281 after the tree (OWN_SLOTS = 8) | d107077, part_route_1 |
| top cells (estimate) | 12,000 | 22,493 placed with scan | top_route_1 |
| partition utilization | 54% | 54.22% placed, 56.03% after the tree (cells, taps and SRAMs over the 220 x 110 um core); 56% routed (design area 13,482 um2) | phys_scripts_1, part_route_1 |
| SLVT share | at most 32% of cells | 8.12% (partition after the tree), 0% (top placed), 7.70% over the chip | phys_scripts_1 |
| static IR drop at 1.25 times peak load | 3% per rail, 0.75% of it the partition's | partition VDD 0.735%, top VDD_SW 3.87% against 2.25% (est., tree and placed databases) | phys_scripts_1 |
| line and branch coverage | 90% | obr_part 100% and 100%; obr_top 99.3% and 99.5% | 3c392e2, verification_1 |
| mutants caught | 85% of 30, 70% of 20 | obr_part 29 of 30 and 19 of 20; obr_top 29 of 30 and 17 of 20 | 3c392e2, verification_1 |
| scan chains | every chain flushes, rail on and off | partition 4 chains (1,744, 1,744, 1,744, 1,741); top 36 chains with VDD_SW on, 20 live with it off | simulation_1 |
| four-state simulation | no control output unknown after reset | not run: Icarus 13 cannot compile the RTL | simulation_1 |

CI (`make test`) passed on b054be0 from a clean clone with an empty HOME in
38 minutes.

## What is open

- Top routing. Global routing overflows at the edge of the keep-out around
  the domain boundary (gcells with no capacity) and at the west feed pins.
  The top has no detailed route, GDS or sign-off run (top_route_1).
- Top setup: u_return_3 misses by 192 ps on the east partitions' cfg_ack and
  credit returns, which cross about 450 um through the clamps and the return
  OR tree in one cycle. The fix is RTL: a register behind the east clamps.
- Four-state simulation: Icarus 13 rejects five constructs in the RTL (a loop
  variable selecting a packed array's outer dimension followed by a second
  select, and an enum ternary). The equivalent rewrite is in
  `sim/fourstate/icarus_rtl.patch`, and both levels pass the four-state
  simulation with it. It changes the partition's netlist (48,512 against
  49,303 cells), so it waits for the next full run. `make fourstate` fails
  until then.
- Top VDD_SW drop is over its share on the estimate (3.87% against 2.25%).
- The partition is about twice the specification's estimate of 24,000 cells,
  and the top nearly twice its 12,000, with OWN_SLOTS at 8, the lowest accepted
  value; no function is cut. The locked limits give cells = 48000 and 24000;
  both are listed in signoff/pending.
- Event rate in bank-bound cases: 4.6 cycles per event with only even nodes
  live, and 5.6 to 7.5 on runs of re-queues whose neighbours share one node
  bank (review findings S6 and C6).
- The partition's utilization after routing (56%) is outside the 54%
  window. At the routed area of 13,482 um2 the 54% outline is about
  224 x 112 um, which gives a die of about 942 x 294 um.
- The partition misses setup by 18.4 ps and hold by 9.8 ps at the final
  report, and scan_en needs a buffer tree (repaired in a mode in which it
  switches). A full `signoff run` of the partition has not run: routing
  finished at the end of the session, after an hour of the flow's antenna
  loop, and only the layout, logic and timing checks that finish in minutes
  were run (signoff_part_1). antenna, drc, lvs, power, ir, gatesim, equiv,
  rtl and crossings are not run at either level.
- Flat timing across the hierarchy, the clock skew report and IR drop on the
  final databases have not run, since the top has no final database.
- Mutant survivors argued equivalent or unreachable are listed in
  verification_1; they stay survivors.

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
