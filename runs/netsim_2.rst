Netlist simulation 2: the top of top_route_5 after its ECO
============================================================

``make netsim`` and ``make netsim-selftest`` on the routed top netlist of
top_route_5 after its ECO (sha 135edc0173ad) with the partition's final
netlist of signoff_part_4 (sha 0525f409f0d7), one core each.

First run
---------

The first run failed::

  NETSIM X 67.832 ns register u_part_2/u_book.enter[59]$_DFFE_PP_/QN
  NETSIM obr_top: rail off and clamps on for 1179 cycles, 1174 with an unknown probe, 168 probes reported
  NETSIM FAIL obr_top: unknowns in 1174 of 1179 cycles with the clamps on

The unknown came from the bench, not from the netlist. Every input of
u_part_2 was known from 0.556 ns. The SRAM model's read output starts
unknown and stays so on every edge without a chip enable, and the level
SRAM of u_part_2 had none during the preload. At the first clock edge after
the preload, the randomly preloaded state of u_part_2 had a link transfer
pending, so the book's link register (u_book.enter, which has no reset)
loaded the unknown read word, and 168 registers fed from it followed. A real
macro's output holds some value after power-up. The top of top_route_5 has
16 fewer scan flops (the venue enable and the taps' partition reset
registers are now plain), which shifted every later preload draw; with the
old draws the same netlist passed, so the earlier pass too depended on the
random start state.

Fix
---

The bench now gives every SRAM model's read output a random word when it
preloads the always-on registers, and again when it loads the switched
partitions' memories at power-up (sim/netsim/probes.py). The preload itself
is unchanged.

Result
------

::

  NETSIM obr_top: after reset, 0 of 32560 always-on registers and 27856 of 27856 registers of u_part_4 to u_part_7 unknown
  NETSIM obr_top: rail off and clamps on for 1179 cycles, 0 with an unknown probe, 0 probes reported
  NETSIM obr_top: 0 of 27856 registers of u_part_4 to u_part_7 unknown after their first clock edges at 1393.336 ns
  NETSIM obr_top: 2215 clk_core cycles checked, 1211 with the clamps on; 32560 always-on registers, 16 clock gate pins, 205 output bits and 404 clamps in each
  NETSIM obr_top: 72 feed and 20 own transfers, 32 updates on upd0 and 12 on upd1, 22 APB accesses
  NETSIM PASS obr_top

It took 9 minutes 45 seconds; a run with a second seed also passed. The
self-test still fails on its netlist with the clamp of u_part_5's
scan_out[0] bypassed, as it must (5 minutes 16 seconds)::

  NETSIM X 62.272 ns output scan_out[20]
  NETSIM X 62.272 ns clamp g_venue[5].g_east.g_clamp[0].u_clamp.u_and/Y
  NETSIM FAIL obr_top: unknowns in 1179 of 1179 cycles with the clamps on
  netsim-selftest: the netlist with a bypassed clamp fails, as it must

112 registers of the top are plain and not preloaded; all of them are set by
reset.

Left open
---------

- This netlist has 411 always-on buffers between switched pins and their
  clamps (250 from placement repair, 128 from hold repair, 33 from long-wire
  repair), against 217 in top_route_4. The simulation cannot see them, since
  each clamp still holds 0. The dont-touch of 293c433 (review finding F9)
  has not been through a routed top yet.
- Power-down and the loss of pwr_good with the group on, timing and
  glitches, and scan shift are not simulated here.
