Netlist simulation 4: the top of top_route_8
=============================================

``make netsim`` on the routed top netlist of top_route_8 after its second
ECO round (sha a3a090048b16) with the partition's final netlist of part_eco_1,
as signed off in signoff_part_5 (sha 0525f409f0d7), one core, beside the top's
sign-off run. The bench is that of netsim_2. The self-test was not run
again on this netlist; it last ran in netsim_2.

::

  NETSIM probes: 416 switched outputs, 404 reach a clamp, 12 drive nothing, 0 buffers stand between a pin and its clamp
  NETSIM probes: 0 of 404 clamps have their pins swapped, with the isolation enable on A
  NETSIM obr_top: after reset, 0 of 32560 always-on registers and 27856 of 27856 registers of u_part_4 to u_part_7 unknown
  NETSIM obr_top: rail off and clamps on for 1179 cycles, 0 with an unknown probe, 0 probes reported
  NETSIM obr_top: 0 of 27856 registers of u_part_4 to u_part_7 unknown after their first clock edges at 1393.336 ns
  NETSIM obr_top: 2215 clk_core cycles checked, 1211 with the clamps on; 32560 always-on registers, 16 clock gate pins, 205 output bits and 404 clamps in each
  NETSIM obr_top: 72 feed and 20 own transfers, 32 updates on upd0 and 12 on upd1, 22 APB accesses
  NETSIM PASS obr_top

The clamps now stand beside their pins, and the isolation enable reaches
them through the tree that repair built from the floorplan on. No buffer
stands between a switched output and its clamp, as in netsim_3, and every
venue's traffic matched the model after power-up (9 events each, 2 or 3
own orders). The compile took 60 s and the simulation 504 s.
