Runs
====

Each row is a run that decided something. Area is standard cells and taps for the partition, and cells, taps and partitions for the top. Its record (the .rst of the same
name) gives the tool's own lines, the diagnosis and the fix that followed.
Slack is at SS with OCV derates and uncertainty, in ps; hold is at FF. A dash
means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - part_place_1
     - uncommitted RTL (before d4d7ce2)
     - obr_part
     - global placement, stopped at 190 x 95 um
     - --
     - --
     - --
     - --
     - --
     - 8,900 (cells after scan)
   * - part_place_2
     - uncommitted RTL (before 942fc56)
     - obr_part
     - placement, 240 x 120 um
     - -210.8
     - -257,705
     - --
     - --
     - --
     - 9,097
   * - part_place_3
     - 942fc56 and the back end of 852ddc2
     - obr_part
     - placement, 220 x 110 um
     - -19.0
     - -27.4
     - -1.9 (ideal clocks)
     - 0 (scratch global route)
     - --
     - 6,654
   * - top_place_1
     - 0e1fd43, stand-in partition abstract
     - obr_top
     - detailed placement failed
     - --
     - --
     - --
     - --
     - --
     - --
   * - top_place_2
     - 0e1fd43, stand-in partition abstract
     - obr_top
     - placement
     - -251.6
     - -4,353
     - +9.7 (ideal clocks)
     - --
     - --
     - 147,566
   * - top_place_3
     - 0e1fd43, stand-in partition abstract
     - obr_top
     - global placement diverged
     - --
     - --
     - --
     - --
     - --
     - --
   * - top_place_4
     - 0e1fd43, stand-in partition abstract
     - obr_top
     - placement
     - -177.2
     - -12,643
     - +21.1 (ideal clocks)
     - --
     - --
     - about 147,400
   * - top_place_5
     - ce87f03, stand-in partition abstract
     - obr_top
     - placement
     - -215.7
     - -5,135
     - +20.3 (ideal clocks)
     - 0 (global route of run 6)
     - --
     - 147,468
   * - top_place_6, run 8
     - f1cf725 and the top flow of this record, partition views at 240 x 120 um
     - obr_top
     - placement
     - -422.9
     - -160,267
     - +23.4 (ideal clocks)
     - --
     - --
     - cells 3,096, taps 6,614
   * - top_place_6, run 10
     - f1cf725 and the top flow of this record, partition views at 220 x 110 um
     - obr_top
     - placement
     - -162.6
     - -3,691
     - +21.0 (ideal clocks)
     - --
     - --
     - cells 3,022, taps 6,050
   * - part_route_1
     - d107077
     - obr_part
     - scan, clock tree, routing
     - +6.5 (tree, est.)
     - 0
     - +15.0 (tree, est.)
     - 0
     - 0 (detailed route)
     - see record
   * - top_route_1
     - d107077, flows of b054be0
     - obr_top
     - scan, clock tree, global route
     - -192.2 (tree, est.)
     - -2,966
     - +15.0 (tree, est.)
     - 695
     - --
     - see record
   * - part_route_2
     - 9fa3bae (RTL of 48dde35)
     - obr_part
     - GDS, sign-off extraction
     - +9.1
     - 0
     - +2.7
     - 0
     - 0 (detailed route)
     - 13,481 (design area)
   * - part_eco_1
     - 49a3a5e
     - obr_part
     - ECO on the routed partition, GDS
     - +22.7 (sign-off)
     - 0
     - +3.5 (sign-off)
     - --
     - 0 (sign-off drc)
     - see record
   * - top_route_2
     - 4aff6b5
     - obr_top
     - GDS, 2 detailed-routing rounds
     - -161 (sign-off)
     - -25,100
     - -36 (sign-off)
     - 0
     - 3,057 (router)
     - see record
   * - top_route_3
     - 0962f4f to d19e960
     - obr_top
     - GDS
     - -36.0 (sign-off)
     - -113
     - -49.1 (sign-off)
     - 9
     - 0 (router)
     - see record
   * - signoff_part_4
     - 50f50cd, rebuilt from a clean checkout
     - obr_part
     - GDS, full sign-off
     - +22.7 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 13,481 (design area)
   * - top_route_4
     - d854b2a
     - obr_top
     - GDS, 15 detailed-routing rounds
     - +10.4 (sign-off)
     - 0
     - -36.8 (sign-off)
     - 0
     - 256 (router), 22 (sign-off drc)
     - see record
   * - netsim_1
     - edecf24, netlists of top_route_4 and signoff_part_4
     - obr_top
     - four-state simulation of the final netlists, passed
     - --
     - --
     - --
     - --
     - --
     - see record
   * - top_ir_3
     - da25a1e, floorplan databases
     - obr_top
     - grid study, DRC and IR of the new grid against the old
     - --
     - --
     - --
     - --
     - no new class (platform deck, 14 windows and M6 to M9 die-wide)
     - see record
   * - top_route_5
     - da25a1e
     - obr_top
     - GDS, 7 detailed-routing rounds
     - -6.6 (sign-off)
     - -17.9
     - -2.2 (sign-off)
     - 0
     - 0 (router), 0 (sign-off drc)
     - 197,710 (design area)
   * - signoff_top_5
     - da25a1e, layout of top_route_5 before its ECO
     - obr_top
     - GDS, full sign-off
     - -6.6 (sign-off)
     - -17.9
     - -2.2 (sign-off)
     - 0
     - 0 (sign-off drc)
     - see record
   * - phys_5
     - da25a1e and 85f2546, top_route_5 after its ECO, signoff_part_4
     - both
     - own scripts and flat timing
     - -130.6 (flat)
     - -390.9 (flat)
     - +10.1 (flat)
     - --
     - --
     - see record
   * - netsim_2
     - netlists of top_route_5 after its ECO and signoff_part_4
     - obr_top
     - four-state simulation of the final netlists, passed after a bench fix
     - --
     - --
     - --
     - --
     - --
     - see record
   * - part_route_3
     - 3e3af42 with the changes of its record, built aside, not landed
     - obr_part
     - GDS, ECO and full sign-off: SIGNOFF FAIL on clocks
     - +4.6 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0 (sign-off drc)
     - see record
   * - signoff_top_6
     - 85f2546, layout of top_route_5 after its ECO
     - obr_top
     - GDS, full sign-off
     - -2.2 (sign-off)
     - -10.8
     - +9.9 (sign-off)
     - 0
     - 0 (sign-off drc)
     - see record
   * - signoff_part_5
     - views of this record's commit, layout of signoff_part_4
     - obr_part
     - full sign-off, new timing views with an input transition limit
     - +22.7 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - see record
   * - top_ir_4
     - 838e229, floorplan database of top_route_6
     - obr_top
     - grid study, ten M7 strap groups solved and three checked by DRC
     - --
     - --
     - --
     - --
     - no new class (platform deck, 13 windows and M6 to M9 die-wide)
     - see record
   * - top_route_6
     - dda2ef7, views of signoff_part_5
     - obr_top
     - GDS and two ECO rounds, not signed off
     - -33.2 (sign-off timing group, first ECO)
     - -458
     - +8.2 (sign-off timing group)
     - 0
     - 0 (router)
     - see record
   * - top_route_7
     - cd674c1, views of signoff_part_5
     - obr_top
     - GDS, 5 detailed-routing rounds, one ECO round
     - +12.4 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (router)
     - see record
   * - signoff_top_7
     - cd674c1, layout of top_route_7
     - obr_top
     - GDS, full sign-off
     - +12.4 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - see record
   * - phys_7
     - cd674c1, top_route_7, signoff_part_4 with the views of signoff_part_5
     - both
     - own scripts and flat timing
     - +22.7 (flat)
     - 0 (flat)
     - +10.1 (flat)
     - --
     - --
     - see record
   * - top_ir_5
     - 2bd177a, layout of top_route_7
     - obr_top
     - IR study, ten bump maps and the M8 split solved by sign-off's ir
     - --
     - --
     - --
     - --
     - --
     - see record
   * - netsim_3
     - netlists of top_route_7 and signoff_part_4
     - obr_top
     - four-state simulation of the final netlists, passed
     - --
     - --
     - --
     - --
     - --
     - see record
   * - signoff_part_6
     - 2bd177a, clean checkout
     - obr_part
     - GDS, full sign-off, SIGNOFF PASS
     - +22.8 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - see record
   * - top_route_8
     - 13cd7e9 with the ECO of 5c0ea05, views of signoff_part_5
     - obr_top
     - GDS, two ECO rounds
     - +14.1 (sign-off, after round 1)
     - 0
     - +9.5 (sign-off, after round 1)
     - 0
     - 0 (router)
     - see record
   * - signoff_top_8
     - 5c0ea05, layout of top_route_8
     - obr_top
     - GDS, full sign-off, verdict lost with the machine
     - +15.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - not seen
     - see record
   * - phys_8
     - layout of top_route_8, part_eco_1
     - both
     - own scripts; flat timing not run
     - --
     - --
     - --
     - --
     - --
     - see record
   * - netsim_4
     - netlists of top_route_8 and part_eco_1
     - obr_top
     - four-state simulation of the final netlists, passed
     - --
     - --
     - --
     - --
     - --
     - see record
   * - release_1
     - clean checkout of 29d34d2, then 29c26b2 for the top
     - both
     - make signoff; partition SIGNOFF PASS, top routed (0 violations), ECO and sign-off not reached
     - +22.8 (partition sign-off)
     - 0
     - +10.1 (partition sign-off)
     - 0 (top global routing)
     - 0 (partition drc)
     - see record
   * - release_2
     - clean checkout of 84d8963 (v1.0)
     - both
     - make signoff; SIGNOFF PASS at obr_part and obr_top, own checks pass, --release passes at both levels
     - +22.2 (top sign-off), +22.8 (partition)
     - 0
     - +10.1 (both levels)
     - 0 (top global routing)
     - 0 (drc at both levels)
     - 268,540 (top die)
   * - part_route_4
     - 160d2be
     - obr_part
     - final database, no ECO; the 1.0 RTL beside it to global routing
     - +25.3 (after the tree)
     - 0
     - +15.0 (after the tree)
     - --
     - 0 router violations
     - 12,983 (placed)
   * - verification_4
     - 6fcd43c, dce2135
     - both
     - coverage and mutants of the 1.1 RTL and benches
     - --
     - --
     - --
     - --
     - --
     - --
   * - rate_eco_1
     - content of 1969ba9 in a working tree
     - both
     - make signoff; obr_part SIGNOFF PASS with less margin than 1.0; top ECO rerun; top sign-off started
     - +13.1 (partition)
     - 0
     - +8.3 (partition)
     - --
     - 0 (partition drc)
     - 7,132 (partition cells)
   * - part_margin_1
     - 6f05c56 to c5bbc79 (flow commits), development build
     - obr_part
     - rebuilt from synthesis with the registered queue search, row-end straps and three ECO rounds; SIGNOFF PASS, 29 checks
     - +29.2
     - 0
     - +14.0
     - 0
     - 0 (drc)
     - 7,250 (cells)
   * - verification_5
     - 6f05c56, f6342fc
     - obr_part
     - formal equivalence of the registered search; mutant 29
     - --
     - --
     - --
     - --
     - --
     - --
   * - release_3
     - clean checkout of a922806, a second top ECO round by hand (d474524)
     - both
     - make signoff; obr_part SIGNOFF PASS (also --release and --record); the top failed slew and hold after one ECO round, and clocks and record after a second; own checks pass; make handoff stops at the UPF
     - +25.7 (partition)
     - 0
     - +14.0 (partition)
     - 0 (top global routing)
     - 0 (partition drc)
     - 7,249 (partition cells)
   * - verification_6
     - 57614eb (and the RTL before each fix)
     - both
     - hash_release and the cross-reset sweep seen to fail before their fixes; lock, design, bench, coverage and mutants at both levels; survivor 24 of the top equivalent at the ports
     - --
     - --
     - --
     - --
     - --
     - --
   * - release_4
     - 1c97422 (partition only)
     - obr_part
     - the partition rebuilt on the hash place wait; its sign-off fails slew behind two hold buffers of the second ECO round and clock transition at one wide leaf
     - +26.2
     - 0
     - +12.2
     - 0 (global routing)
     - 0 (drc)
     - --
   * - release_5
     - 57614eb's RTL, flow of d33935c
     - both
     - make signoff from a clean checkout, the top's steps finished one by one on its build; obr_part SIGNOFF PASS (29 checks, --release with the lock), obr_top SIGNOFF PASS (29 checks, its --record run, and 30 with --release and the lock); every own check and self-test passed, netsim with 53274f0's bench; make handoff passed
     - +25.3 (partition), +23.5 (top)
     - 0
     - +13.6 (partition), +8.0 (top)
     - 0 (global routing, both levels)
     - 0 (drc, both levels)
     - 7,226 (partition cells)
   * - verification_7
     - 63c793c (RTL of 57614eb)
     - obr_part
     - link_read_wait passes on the RTL and fails on the obr_book.sv:835 mutant in all 12 trials; lock, design, bench, coverage and mutants of the partition pass; make mutant-tests fails at mutant 105 of the 1.0 draw
     - --
     - --
     - --
     - --
     - --
     - --

signoff_part_1 records the sign-off command's layout, logic and timing
checks on the routed partition (10 of 14 passed; slack, clocks, electrical
and structure failed, structure then passed with its allow list).

Beside the layout runs, three records cover the project's own checks:
verification_1 (coverage and mutant survivors), simulation_1 (the scan shift
and four-state simulations) and phys_scripts_1 (utilization, SLVT share,
clock latency, IR drop and flat timing).

The second pass, on the frozen RTL: part_route_2 (the partition routed to
GDS with no violation) and signoff_part_2 (its full sign-off run: 26 checks
pass, ir fails at 0.651% against 0.6%, electrical open); top_route_2 (the top
to GDS with no global overflow and 3,057 detailed-routing violations after
two rounds) and signoff_top_1 (its first full sign-off run, which had not
finished routing, drc, lvs, levels and goals when the session's runs ended);
phys_2 (the project's own scripts and flat timing on the routed layouts).

The third pass: part_eco_1 (the ECO stage on the routed partition: slew and
hold repair against sign-off's extraction, nine leaf clock buffers moved onto
the M5 straps at the SRAM channels' row ends, routed with no violation) and
signoff_part_3 (SIGNOFF PASS, 28 checks, IR 0.354%); top_route_3 (the top
rebuilt on the partition's final views, the west spine spread over two 90 um
spans, routed to GDS with no violation in ten rounds) and signoff_top_2 (its
sign-off run, stopped after 25 checks with slack, electrical, clocks and lvs
open) and signoff_top_3 (the same layout again, with the partition's run in
place, stopped with the machine during drc, no verdict); top_ir_2 (where the top's static drop comes from); phys_3 (the
project's own scripts, the scan flush of both routed levels with VDD_SW on
and off, and flat timing).

The fourth pass, on a new machine after the build folder was lost:
signoff_part_4 (the partition rebuilt from a clean checkout, which repeated
part_route_2, part_eco_1 and signoff_part_3 exactly: SIGNOFF PASS, 28
checks) and top_route_4 (the top with scan input hold buffers ahead of hold
repair, scan port buffers and a second slew pass at global routing). signoff_top_4 is
the top's first full sign-off run with a verdict (SIGNOFF FAIL: 22 checks
pass, routing and drc fail at the west feed pins, five checks open), and
phys_4 the project's own scripts and flat timing on both layouts.

The fifth pass: verification_2 (reset tests at both levels and the mutant
survivors argued in full), top_ir_3 (the new top grid checked by DRC and
solved against the old one), top_route_5 (the port registers on a clock
branch of their own, input hold met beside the registers, the port
registers 20 um in from the west pins: detailed routing converged in seven
rounds) and signoff_top_5 (its sign-off before the ECO: routing, drc and lvs
clean, port skew met, input hold met; setup -6.6 ps, hold -2.2 ps, clock
slew, slew and IR open), phys_5 (the own scripts and flat timing on the top
after its ECO) and signoff_top_6 (the top after its ECO: SIGNOFF OPEN, 25
checks pass, with setup -2.2 ps, clock transition on 2 pins, slew on 21
pins and IR open), and netsim_2 (the final netlists' four-state simulation
on that top). part_route_3 is a partition built aside with wider M6 pins
and new input budgets, which failed sign-off on clock-pin slew and did not
land.

The sixth pass: top_route_6 and top_route_7 (the ECO reads the SDC again
after the extraction; setup and hold met at every corner), signoff_top_7
(SIGNOFF OPEN with the clamp-input slew and IR open), phys_7 (flat timing
met) and netsim_3. top_ir_5 solved ten bump maps and the M8 split with
sign-off's ir on the layout of top_route_7. top_route_8 placed each clamp
beside its pin from the floorplan on, with the grid of top_ir_5, and
signoff_top_8 judged it after two ECO rounds; that run's verdict was lost
when the machine was replaced. signoff_part_6 repeated the partition from a
clean checkout (SIGNOFF PASS), and phys_8 and netsim_4 are the own checks
on top_route_8.

The seventh pass: release_1, ``make signoff`` from a clean checkout on a new
machine. Its partition half ended in SIGNOFF PASS with the figures of
signoff_part_6; a derisking run found the top's tree stage stopping on
EST-0104, fixed in 29c26b2 before the release run's top half began.

The eighth pass: release_2, ``make signoff`` of 84d8963 from a clean
checkout on a new machine, with the partition's sign-off run beside the
top's flow. It ended in SIGNOFF PASS at both levels with every own check
passing, and ``signoff run --release`` passed at both; 84d8963 is release
1.0 (tag v1.0). ``make handoff`` wrote its 22 views from that build.

The ninth pass: release 1.1's RTL. The partition's free list takes a
removed node back at the transfer and restores the successor after a
push, and the own FIFO has 3 entries (findings F1, E2, H1);
part_route_4 placed and routed it first, verification_4 ran coverage and
mutants on it, and rate_eco_1 rebuilt both levels: the partition signs
off with less margin than 1.0 in setup, hold, IR and clock transition.

Beside the passes, verification_3 adds two directed partition tests
(``make mutant-tests``) that kill the top's mutant survivors 97 and 105.

The tenth pass: the partition's margins. part_margin_1 registers the queue
search's match bits in the issue cycle (verification_5 proves it
equivalent), adds strap pairs at the row ends beside the SRAMs and takes the
ECO through three rounds: setup, hold and clock transition are back above
1.0's, static IR stays 0.01 points above.

The eleventh pass: release_3, ``make signoff`` of a922806 from a clean
checkout on a new machine. The partition signed off in it with the
sequence of two ECO rounds. The top needed a second ECO round, which make
signoff now runs (d474524), and then failed the clocks check at three
port registers far from their port-tree leaf (fixed in the tree stage by
48067d2, whose routed top passes clocks before its ECO) and the hand-off's
UPF step at a clamp that repair had swapped to LVT (f05b6cb).

The twelfth pass: release_4, the partition rebuilt from synthesis on the
hash place wait (1c97422). Setup (+26.2 ps) passed above release_3's and hold (+12.2 ps) below it, and the
sign-off failed at slew behind two weak hold buffers of the second ECO
round and at clock transition on one leaf 30 um wide; static IR read
0.39%. The RTL moved on to 57614eb during the run, so the next run
rebuilds both levels.

The thirteenth pass: release_5, ``make signoff`` of the final RTL
(57614eb) with the flow of d33935c. The tree stage now splits registers
over 20 um from their leaf onto a copy of it, and the ECO moves a hold
buffer with several loads to them; the partition passed clocks (59.5 ps)
and electrical, and signed off once ``--record`` had written its figures
(wire length was 2.3% under release_3's). A trial top on the partition's
tree-stage views stopped in placement at the clamps' dont_touch
(f05b6cb), which d33935c replaces with a power intent that names each
drive and Vt of the kit's AND2. The make run was stopped in the top's
detailed routing; the top's steps then ran one by one on the same build
(routing again from its start, two ECO rounds against sign-off's
extraction), and the top signed off in its ``--record`` run with setup
+23.5 ps, hold +8.0 ps and port skew 48.7 ps; flat timing passed.
netsim failed on its final netlists: the always-on partitions' clocks stop
at the end of the bench's preload, and on their first edge u_part_0 ran a
cycle on its preloaded state while its reset register still held a 1, so
hash_op (no reset) took an idle macro model's unknown read word on the
next edge. The bench (53274f0) now gives each always-on partition's macros
random read words again after that first edge; netsim then passed, and
``--release`` passed at the top with the lock (30 checks). Release 1.1 is
tagged v1.1.

After the tag: verification_7, the partition case link_read_wait, in which
a tail removal's P read finds its bank queue full and the checkpoint walks
every level before the level is touched again. It catches the mutant at
obr_book.sv line 835, which had passed every check, and CI runs it on the
RTL and on a mutant copy (``make mutant-test-link``).
