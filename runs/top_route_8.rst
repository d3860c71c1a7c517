Top route 8: clamps at their pins, M8 tracks by half
====================================================

The top built from floorplan to GDS with the flows of 13cd7e9 on the
partition views of signoff_part_5, then through two ECO rounds. Threads: 4,
7 for detailed routing, finishing and the first ECO, 8 for the second. The
second round ran the ECO hook of the commit that records this run, which
adds the far clock sink buffers below.

Changes
-------

- Clamps: each of the 404 clamps is placed beside its partition pin from
  the floorplan on (FLW-0953: the farthest 4.69 um from its pin), in the
  spine rows 2.5 to 5 um from the partition's edge. Repair then builds the
  isolation enable's tree and the clamp outputs' repeaters to them.
- Boundary channel: its 406 rows outside the spine are removed with their
  812 end cells (FLW-0956), so no clock buffer can stand there.
- Grid: a second M5 pair in each channel, and M8's tracks given to each
  half's own nets after pdngen (top_ir_5).
- The port and scan hold steps read all their paths before inserting a
  cell. The first build of this run stopped at the tree stage with signal
  11 in the timer's PathExpanded, reading a path after insert_buffer.
- Far clock sinks (second ECO round): a register over 60 um from its leaf
  buffer, with no nearer leaf of its tree, gets a buffer beside it. The
  same step now runs at the tree stage, which this run did not exercise.

An earlier build with the clamps and the boundary channel change alone
(the same flows without the channel M5 pair and the M8 split) was routed
and put through one ECO round to judge the clamps: its sign-off timing
after the ECO met setup (+21.8 ps at SS) and hold (+9.5 ps at FF), had no
clamp input over the slew limit (one partition input at 329 ps), and showed
the reset register of venue 5's tap at 62.7 ps of clock transition at TT.

Stages
------

======================== ==============================================
stage                    result
======================== ==============================================
floorplan                404 clamps beside their pins; 406 channel rows
                         removed; M8: 24 VDD straps cut, their east
                         parts on VDD_SW and VSS, 31 west parts on the
                         VDD_SW tracks; every supply net in one piece
placement repair         214 slew violations, 346 buffers
tree (estimates)         57 distant sinks moved; scan hold 1,911
                         buffers, port hold 1,733 cells; setup +10.3 ps,
                         hold +15.1 ps
global routing           overflow 0; setup +20.1 ps (was +6.4 in
                         top_route_7); worst slew slack +63.7 ps (was
                         -424 ps); 356 port hold cells
detailed routing         11,363, 1,711, 1,057, 22, 1, 1, 0 violations:
                         7 rounds, 45 minutes at 7 threads
before the ECO           sign-off timing: setup -12.5 ps at SS (2
                         endpoints, u_part_5/own_data), hold +3.3 ps;
                         15 slew pins at SS, none a clamp input; 66.2 ps
                         of clock transition at venue 5's tap reset
                         register
ECO round 1              71 slew violations repaired; setup repair on
                         147 endpoints, hold on 43; detailed routing
                         2,604, 170, 128, 0
after round 1            sign-off timing: setup +14.1 ps, hold +9.5 ps,
                         no slew pin over (worst 316.8 ps), port skew
                         52.3 ps; clock transition 66.2 ps on one pin
ECO round 2              two far clock sinks buffered (venue 5's tap
                         reset register, 77 um from its leaf, and venue
                         1's clock enable register, 71 um); 11 clock
                         buffers at row ends moved onto their M5 straps;
                         11 slew violations and 35 setup endpoints
                         within the margins repaired, 4 hold buffers;
                         55 nets rerouted through 567, 53, 47, 1, 1 and
                         0 violations
======================== ==============================================

The first ECO round took 43 minutes with its finishing, the second 33 at 8
threads. An earlier start of the second round without the row-end moves
was stopped in its detailed routing once sign-off's ir on the first
round's layout showed the two BUFx24 beside the corridor at 1.85% of VDD
drop (VDD_SW 1.48% and VSS 1.48% there).
