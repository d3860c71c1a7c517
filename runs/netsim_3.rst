Netlist simulation 3: the top of top_route_7
=============================================

``make netsim`` on the routed top netlist of top_route_7 after its ECO (sha
c031fde6c9c8) with the partition's final netlist of signoff_part_4 (sha
0525f409f0d7), one core. The bench is that of netsim_2. The self-test was
not run again on this netlist; it last ran in netsim_2.

::

  NETSIM probes: 416 switched outputs, 404 reach a clamp, 12 drive nothing, 0 buffers stand between a pin and its clamp
  NETSIM obr_top: after reset, 0 of 32560 always-on registers and 27856 of 27856 registers of u_part_4 to u_part_7 unknown
  NETSIM obr_top: rail off and clamps on for 1179 cycles, 0 with an unknown probe, 0 probes reported
  NETSIM obr_top: 0 of 27856 registers of u_part_4 to u_part_7 unknown after their first clock edges at 1393.336 ns
  NETSIM obr_top: 2215 clk_core cycles checked, 1211 with the clamps on; 32560 always-on registers, 16 clock gate pins, 205 output bits and 404 clamps in each
  NETSIM obr_top: 72 feed and 20 own transfers, 32 updates on upd0 and 12 on upd1, 22 APB accesses
  NETSIM PASS obr_top

This is the first routed top with the clamp inputs held unbuffered (finding
F9): no buffer stands between a switched partition's output and its clamp,
where top_route_5 had 411. Every venue's traffic matched the model after
power-up (9 events each, 2 or 3 own orders). The compile took 45 s and the
simulation 427 s.
