Netlist simulation 1: four-state simulation of the final netlists
=================================================================

``make netsim`` simulates the routed top netlist with the partition's final
netlist in each of u_part_0 to u_part_7, in Icarus 13. While VDD_SW is off,
every output of u_part_4 to u_part_7 is forced unknown and their registers are
unknown, and the run shows that no unknown reaches an always-on register, a
clock gate, a clamp output or a top output in any clk_core cycle. The switched
group is then powered up through the APB registers and pwr_good, and traffic
passes on all eight venues, checked against the reference model. The run
passed on the netlists below.

================ ================================================ ============= ===========
netlist          source                                           sha256        cells
================ ================================================ ============= ===========
obr_top          ``6_final.v`` of top_route_4 (flows of d854b2a)   6b960c4086bb  29,969
obr_part         ``6_final.v`` of part_eco_1, rebuilt in           0525f409f0d7  51,930
                 signoff_part_4
================ ================================================ ============= ===========

The testbench is the one added with this record (sim/netsim, mk/netsim.mk and
tests/cases/netsim_traffic.mem) on edecf24.

Setup
-----

- Cells use the kit's Verilog models from the platform's ``verilog/stdcell``
  folder, read where they lie. The kit has models of its RVT cells only, so
  each run writes LVT and SLVT copies with the cell names changed under
  build/netsim. Icarus compiles them without specify blocks and turns the
  delayed signals of their timing checks into plain copies. There are no
  delays.
- The SRAMs use the project's models unchanged, so an idle read still gives
  an unknown word.
- Always-on start state: every scan flop of the top and of u_part_0 to
  u_part_3 (32,464 of the 32,560 always-on registers) takes a seeded random
  value through its scan input on the first shift edges, and their SRAMs get
  random words. The other 96 registers, which the chains leave out, are the
  power and venue sequencers, their east copies, the synchronizers and the
  reset copies, and reset sets them. Without the preload, registers that have
  no reset would be unknown from the start, and the check could not tell
  their unknowns from the switched partitions'.
- Switched start state: registers and SRAM words unknown, and all 104 outputs
  of each of u_part_4 to u_part_7 forced unknown from time zero.

The check runs on every falling edge of clk_core from the first edge after
reset. It reads the output of each of the 32,560 always-on registers, ENA and
SE of the eight clock gates, all 205 top output bits (scan_out included) and,
while a clamp's isolation input is not 1, the output of each of the 404 clamps.
The clk_apb registers are among them, and each clk_apb cycle spans nine of
these samples. probes.py writes the list from the netlists, and finds each
clamp's isolation input by following the switched net to it, since the flow
swapped the AND gate's pins on one clamp.

Sequence
--------

=================================== ======================================================
step                                what is driven and checked
=================================== ======================================================
rail off, clamps on (1,179 cycles)  init sweep of venues 0 to 3; PWR_STATUS reads 0x0F50;
                                    3 adds to every venue (12 dropped at the west edge);
                                    a NEW own order to every venue (four REJECT updates
                                    on upd0); an execute, a delete and a replace on
                                    venues 0 to 3; FEED_DROPS = 16, OWN_REJECTS = 4; a
                                    read of venue 6 ends with PSLVERR
power-up                            VENUE_EN = 0xFF and PWR_CTRL = 1, the group stays
                                    OFF; the forces are released with the switched
                                    clocks off and resets held; pwr_good rises and
                                    PWR_STATUS is polled until ON with all eight venues
                                    live; init sweep of venues 4 to 7
traffic                             adds on every venue, a NEW own order on every venue
                                    and a RESIZE on venues 0 to 3, then executes and
                                    deletes ahead of the own orders; FEED_DROPS and
                                    OWN_REJECTS read again
=================================== ======================================================

Every update must be the next one that the model expects for its venue and
slot, on its output, and each segment ends after 48 quiet cycles.

At the rail's rise the switched registers get random values on the first two
edges of their clock, and their SRAMs random words, as flops and SRAMs power
up holding some value. We first left them unknown. The first NEW own order of
venue 4 then came out with 24 unknown bits in its ahead field
(``0018XXXXXXa13814`` against ``0018000004a13814``), and those bits reached
the merge FIFO registers of u_merge_1. The trace led to
``u_own.slot_ahead[93]``, which the RTL loads with the own order's amount. In
the netlist its next value takes the old value through two gates, as
old AND NOT (s AND old), which is 0 for either old value but unknown in
four-state logic. This is gate-level pessimism, not a dependence on the old
value, and the always-on venues, which start from random values, gave the
model's words.

Result
------

::

  NETSIM obr_top: after reset, 0 of 32560 always-on registers and 27856 of 27856 registers of u_part_4 to u_part_7 unknown
  NETSIM obr_top: rail off and clamps on for 1179 cycles, 0 with an unknown probe, 0 probes reported
  NETSIM obr_top: rail up at 1372.700 ns, 27856 of 27856 registers of u_part_4 to u_part_7 unknown
  NETSIM obr_top: 0 of 27856 registers of u_part_4 to u_part_7 unknown after their first clock edges at 1393.336 ns
  NETSIM obr_top: switched group on at 1522.700 ns, after 1211 cycles with the clamps on
  NETSIM obr_top: 2215 clk_core cycles checked, 1211 with the clamps on; 32560 always-on registers, 16 clock gate pins, 205 output bits and 404 clamps in each
  NETSIM obr_top: 72 feed and 20 own transfers, 32 updates on upd0 and 12 on upd1, 22 APB accesses
  NETSIM PASS obr_top

======= ======== ========== =========
venue   events   own orders updates
======= ======== ========== =========
0 to 3  9 each   3 each     7 each
4 to 7  9 each   2 each     4 each
======= ======== ========== =========

Of the 44 updates, 4 are the REJECTs of venues 4 to 7 while off. Every one
matched the model.

``make netsim-selftest`` runs the same bench on a copy of the top netlist in
which bypass_clamp.py turns the clamp of u_part_5's scan_out[0] into a buffer.
That output reaches the top's scan_out[20] through no tap. The target passes
only if the run fails with the unknown at that clamp and at the port::

  NETSIM obr_top: clamp g_venue[5].g_east.g_clamp[0].u_clamp.u_and (AND2x2_ASAP7_75t_R) bypassed, net877 now follows net15305
  NETSIM X 62.272 ns output scan_out[20]
  NETSIM X 62.272 ns clamp g_venue[5].g_east.g_clamp[0].u_clamp.u_and/Y
  NETSIM FAIL obr_top: unknowns in 1179 of 1179 cycles with the clamps on
  netsim-selftest: the netlist with a bypassed clamp fails, as it must

A bypassed clamp on any other output shows at the clamp probe only, because
the tap ANDs every handshake and read answer of the venue with its live
state, which is 0 while the group is off.

probes.py also stops the run before compiling when a switched output reaches
a cell that is neither a buffer nor a clamp. On a copy with the clamp of
u_part_6's upd_valid removed and its two nets joined, it named the tap's two
gates::

  NETSIM probes: switched output reaches a cell that is no clamp or buffer: u_part_6/upd_valid -> _28725_ (AND2x2_ASAP7_75t_R)
  NETSIM probes: switched output reaches a cell that is no clamp or buffer: u_part_6/upd_valid -> _28734_ (NAND2x1_ASAP7_75t_R)
  NETSIM FAIL: 2 cells that are no clamp or buffer take a switched output

The case file must equal what sim/netsim/traffic_case.py writes from the
model, and a copy with one changed event failed before compiling.

Buffers before the clamps
-------------------------

probes.py also follows each switched output to its clamp. In this top netlist
142 of the 404 clamps get their input through buffers, 217 in all: 170 from
placement repair (``place*``), 28 from long-wire repair (``wire*``) and 19 from
hold repair (``hold*``). They are 58 on venue 5, 57 on venue 7, 23 on venue 4
and 4 on venue 6. The plan requires no buffer between a switched pin and its
clamp, because each of these always-on buffers sees a floating input while
VDD_SW is off. The simulation passes over them, since they only carry the
unknown into a clamp that holds 0, and they are no register, clock gate or
output. The top flow must keep these nets free of buffers. The 12 outputs that
reach no clamp are upd_data[2:0] of each switched partition, the venue field,
which the top fills in itself and leaves without a load.

Runtimes
--------

==================== ================ ========================= ===========
target               Icarus compile   simulation                whole target
==================== ================ ========================= ===========
``netsim``           63 s             595 s for 2,215 clk_core  661 s
                                      cycles
``netsim-selftest``  63 s             294 s, ending after the   361 s
                                      clamped phase
==================== ================ ========================= ===========

Loading the 650 MB compiled design takes about 60 s of each simulation, and
the rest runs at about four clk_core cycles a second. Compiling takes 6.5 GB.
Each target uses one core, and the two ran side by side.

Not checked
-----------

- Timing: the simulation has no delays, so it shows no glitch on a clamp
  output while the isolation register changes.
- Power-down, a loss of pwr_good with the group on, and the rail falling. The
  run powers the group up once.
- Scan shift with the rail off, which the scan simulation covers on the
  routed netlists, and test_mode.
- One seed for the random start state of both groups.
- The floating inputs of the 217 buffers, which a logic simulation cannot
  show.
- The partitions' registers beyond the FEED_DROPS, OWN_REJECTS, PWR_STATUS,
  TOP_ID and STATUS reads above.
