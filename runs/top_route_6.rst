Top route 6: the top on the new partition views, and two ECO rounds
====================================================================

The top built from floorplan to GDS with the flows of dda2ef7 on the
partition views of signoff_part_5, which state a 320 ps input transition
limit, then two rounds of the ECO stage. Threads: 4, and 8 for detailed
routing, finishing and the ECO. Neither ECO round gave a layout to sign off;
the layout that was signed off in this pass is top_route_7's.

Flow to GDS
-----------

Four things were new against top_route_5:

- The partition views ask for edges of at most 320 ps at every partition
  input (signoff_part_5). In signoff_top_6's layout 589 of the 1,968
  partition inputs were over that.
- Every partition scan port's net passes a BUFx6f at the control channel's
  mouth on the spine's top edge (FLW-0929, 64 buffers), so that the east
  chains no longer run along the north margin.
- A register over 30 um from a small tree's last-level buffer (named
  ``*__f_TREE``, as on clk_apb) also moves to a nearer one.
- Timing repair takes no pin swap and no gate cloning. Global routing first
  stopped on a pin swap at a clamp's AND gate, whose input net is
  dont-touch::

    [ERROR ODB-0372] Attempt to disconnect iterm g_venue\[7\].g_east.g_clamp\[101\].u_clamp.u_and/A of dont_touch net ...

======================== ==============================================
stage                    result
======================== ==============================================
placement repair         1,581 slew violations, 5,291 buffers (timing-
                         driven round 1)
tree (estimates)         108 distant sinks moved; 1,966 scan hold
                         buffers, 1,760 port hold cells; setup +20.1 ps,
                         hold +15.0 ps
global routing           overflow 0; setup +18.4 ps, hold -10.1 ps on 6
                         endpoints, 186 slew pins (flow's estimates)
detailed routing         11,628, 1,575, 1,084, 21, 4, 4, 0 violations,
                         7 rounds, 33 minutes at 8 threads
======================== ==============================================

ECO round 1
-----------

Sign-off's timing group on the result (build/signoff/top_timing7):

======================== ==============================================
item                     result
======================== ==============================================
clocks                   every item passes (port skew and clock
                         transition, clk_apb's reset synchronizer too)
setup, func SS           -33.2 ps on 59 endpoints (TNS -458 ps),
                         own_valid into the own-order skid entries
hold                     +8.2 ps
slew                     176 pins at SS: 174 clamp inputs, up to 947 ps
                         at g_venue[5].g_east.g_clamp[1].u_clamp.u_and/A,
                         and 2 partition event-data pins
======================== ==============================================

The north-margin repeaters of signoff_top_6 are gone, and so is the clock
transition. Two faults of the ECO stage came out of this round:

- The ECO read the SDC before the extraction, so the port budgets took
  their mean-arrival reference from clock latencies without wires. The ECO
  saw +4.5 ps where sign-off saw -33.2 ps; an sta session that reads the
  same SDC before and after the same SPEF reads +4.5 and -33.9 ps, with
  reference pins u_stage_3.stage_out[165] and g_feed[2]'s entry_q[168]. With
  the wrong reference the round also added 1,230 port hold cells, and an
  HB4xp67 (about 140 ps at SS) on the own-order enable decode made the
  setup miss. The ECO now reads the SDC again after the extraction, and the
  port hold repair weighs each cell against the pin's setup slack.
- The clamps stand where the placer left them, up to 339 um from their
  partition pins, at the end of dont-touch nets that nothing repairs.

ECO round 2
-----------

The second round ran on the first's result with the SDC read again after
the extraction (setup -35.2 ps before repair, as sign-off), 262 HB4xp67
cells on setup paths made HB1xp67, and every clamp moved to the spine row
beside its partition pin (404 clamps). With global-route estimates the
resizer stopped on nets of the crowded port logic::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'split/Y' and net 'net' at grid (96045, 150765): found route to 10 pins, expected 11

and it was run with placement estimates instead. Detailed routing
converged (9,722, 148, 109, 9, 0), but sign-off's timing group read setup
-1.001 ns at SS on 358 endpoints, from iso_east_q through the isolation
enable's buffer tree, whose loads had moved with the clamps (1.58 ns of
transition at place13077/A), and 606 slew pins. The ECO's repair had seen
5 slew violations on its estimates. Moving the clamps in an ECO is
therefore not taken; they belong at their pins from the floorplan on.

Left open
---------

- Clamp placement beside the partition pins at the floorplan, with the
  isolation enable's tree built to the new loads.
- Why the ECO's estimates missed the moved clamps' nets was not found.
