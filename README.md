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

![obr_part placed: the SRAM columns H0, H1, N0, N1 and L with the hash and node channels, pins along the south edge](runs/obr_part_place.png)

![obr_top placed: eight partitions in two rows around the spine, with the keep-out at the domain boundary](runs/obr_top_place.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface note
(`doc/interface.rst`) and the design review table (`doc/design_review.rst`).
Run records are in `runs/`.

## Status

The design is not signed off. Both levels are built through placement; clock
trees, routing, GDS and a full sign-off run are not done yet.

Figures are from the commit and run named; the runs are recorded in `runs/`.
Timing at placement is at SS (0.63 V, 100 C) with 5% OCV, the 10% derate on the
typical-only SRAM views and 33 ps of setup uncertainty, on placement
parasitics with ideal clocks.

| target | specification | measured | commit, run |
| --- | --- | --- | --- |
| obr_part setup at placement | within 5% of 1.111 ns (WNS no worse than -56 ps) | WNS -19.0 ps, TNS -27.4 ps | 30e494a, part_place_3 |
| obr_top setup at placement | within 5% of 1.111 ns | WNS -162.6 ps, TNS -3,691 ps (no scan flops at the top yet) | 8c7f826 with the top flow of eb871e4, top_place_6 run 10 |
| events per venue, peak load | one every 4 cycles | 4.00 cycles (obr_part_tb and obr_top_tb workload, all eight venues, every own slot live) | 30e494a, signoff bench |
| back-to-back events on one level | one every 8 cycles | 4.00 cycles (both levels) | 30e494a, signoff bench |
| own-order latency | at most 16 cycles | 15 cycles (venues 4 to 7; 12 for venues 0 to 3) | 30e494a, obr_top_tb own_latency |
| partition cells (estimate) | 24,000 | 49,228 synthesized, 47,401 placed, at OWN_SLOTS = 8 | 30e494a, part_place_3 |
| top cells (estimate) | 12,000 | 18,144 synthesized, 21,382 placed (without taps) | top_place_5 and top_place_6 run 10 |
| partition utilization | 54% | 54.1% in 220 x 110 um | 30e494a, part_place_3 |
| SLVT share | at most 32% of cells | 7.7% (partition) | 30e494a, part_place_3 |
| static IR drop at 1.25 times peak load | 3% per rail | not run | |
| line and branch coverage | 90% | 100% and 100% (obr_part) | 30e494a, signoff coverage |
| mutants caught | 85% of 30, 70% of 20 | obr_part 29 of 30 and 19 of 20; obr_top 29 of 30 and 15 of 20 | signoff mutants at both levels |


## What is open

- Sign-off has not been run in full at either level. Clock trees, routing,
  GDS, the abstracts' final views, flat timing, scan shift simulation, the
  four-state simulation, IR drop and `make signoff` are the next work.
- The partition is about twice the specification's estimate of 24,000 cells,
  and the top about one and a half times its 12,000, with OWN_SLOTS at 8, the
  lowest accepted value; no function is cut. The locked limits give
  cells = 48000 and 24000, twice the estimates; both are listed in
  signoff/pending.
- Event rate in bank-bound cases: 4.6 cycles per event with only even nodes
  live, and 5.6 to 7.5 on runs of re-queues whose neighbours share one node
  bank (review findings S6 and C6).
- The outlines follow the measured area: 220 x 110 um for the partition,
  against the plan's 190 x 95 um start, and a 926 x 290 um die for the top.
- obr_top misses the placement aim by 107 ps (WNS -162.6 ps against -56 ps).
  The worst paths start at the taps' reset registers and end in the third
  return stage and at the partitions' rst_n pins, whose view asks for 427 ps of
  setup because rst_n fans out inside the partition unregistered. The fixes
  are RTL changes: a register on rst_n at the partition's pin, regional copies
  of the core reset in the top, and a register behind the east clamps before
  merge 1 (record top_place_6). The top's registers are not yet scan flops.
- The partition misses hold by 1.9 ps at FF with ideal clocks, at the SRAM
  write-data pins, before any hold repair.


## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`, the ASAP7 platform), Verilator, Icarus Verilog and Python 3.

## Use

| command | what it does |
| --- | --- |
| `make test` | the CI checks: model and cases, SRAM model test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through placement with its checks, the floorplan check, and `signoff run --early` at both levels |
| `make part-place` | partition synthesis, floorplan, scan, placement under `build/obr_part/` |
| `make part-abstract` | the partition's LEF and Liberty views for the top |
| `make top-place` | top synthesis, floorplan and placement under `build/obr_top/` |
| `make part-check-floorplan`, `make top-check-floorplan` | the project's floorplan and scan checks on the placed databases |
| `make sram_model` | the test of the project's SRAM model |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder.
