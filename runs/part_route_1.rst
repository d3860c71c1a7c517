Partition route 1: scan, clock tree and routing
===============================================

This is the first partition run past placement. The RTL is that of d107077
(the partition registers rst_n at its pin), whose synthesized netlist is
byte-equal to that of cbbd37a. The flow is that of a047ec2 and cbf29a6 with
4 threads (6 in routing).

What changed
------------

- The clock tree stage takes the five SRAM clock pins off the clock before
  the tree is built and hangs each on the leaf net of the register tree whose
  driver is nearest its pin (13 to 43 um away). The tree runs on M5, with
  ``set_wire_rc -clock -layer M5``.
- Timing repair runs after the tree in the post hook, once the SDC has been
  read again with ``clock_tree_built`` set, so the port budgets follow the
  tree. Hold is repaired with 15 ps to spare.
- The views for the top are written from any stage (``PART_ABSTRACT_SOURCE``),
  one corner a session, with propagated clocks once the tree is built.

Results
-------

Placement came out 32 ps better than part_place_3 with the registered
reset::

  worst slack max 13.3
  tns max 0.0
  u_hash.u_mover.forward[1]$_SDFFE_PN0P_/D (SDFHx4_ASAP7_75t_L) 1040.65 1027.36 13.29 (MET)

After the tree and repair (SS setup, FF hold, estimated parasitics)::

  CTS: u_h0.u_macro clk on clknet_leaf_34_clk_core, driver 43.2 um away
  CTS: u_n0.u_macro clk on clknet_leaf_40_clk_core, driver 13.3 um away
  [INFO RSZ-0046] Found 1812 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3037 hold buffers.
  worst slack max 6.5
  worst slack min 15.0

Most of the hold endpoints are scan inputs fed straight from the previous
flop's QN, and the SRAM write-data and address pins, which need 50 ps.

Global routing had no overflow, and repair after it added 485 hold buffers::

  Total          2519530        626465           24.86%             0 /  0 /  0

============================ ============= ============= =============
figure                       placement     clock tree    global route
============================ ============= ============= =============
setup WNS (SS)               +13.3 ps      +6.5 ps       see below
setup TNS                    0             0
hold WNS (FF)                ideal clocks  +15.0 ps      +15.0 ps
hold buffers                 0             3,037         3,522
utilization (cells, taps,    54.2%         56.0%
SRAMs over the core)
routing overflow             --            --            0
============================ ============= ============= =============

Detailed routing converged to no violation in 7,139 s at 6 threads (the
first pass left 11,691). The flow then spent about an hour in
``check_antennas`` on the routed design, called three times around antenna
repair, which has no diode cell to insert in ASAP7::

  Completing 100% with 0 violations.
  Took 7139 seconds: detailed_route ...
  [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
  [INFO ANT-0002] Found 0 net violations.

The final report, on extracted parasitics with both corners loaded::

  tns max -209.34
  wns max -18.43
  clk_core period_min = 1129.43 fmax = 885.40
  setup violation count 30
  hold violation count 7
  max slew violation count 6982
  Design area 13482 um^2 56% utilization.

The worst hold path is an SRAM input at the fast corner (``u_l.u_macro``
from the level write queue, -9.8 ps). The 6,982 slew violations are the
scan enable: ``scan_en`` reaches all 6,974 scan flops unbuffered, because
the functional mode holds it by case analysis, so repair never sees it
switch (206 ns of transition at the farthest SE pin).

============================ ============= ============= ============= =============
figure                       placement     clock tree    global route  final
============================ ============= ============= ============= =============
setup WNS (SS)               +13.3 ps      +6.5 ps       --            -18.4 ps
setup TNS                    0             0             --            -209 ps
hold WNS (FF)                ideal clocks  +15.0 ps      +15.0 ps      -9.8 ps
hold buffers                 0             3,037         3,522         3,522
utilization (design area     54%           55%           --            56%
over the core)
routing overflow, DRC        --            --            0             0 violations
============================ ============= ============= ============= =============

Left open
---------

- ``scan_en`` needs a buffer tree. The flow must repair it in a mode in which
  it switches, after the chains are stitched.
- Setup misses by 18.4 ps on 30 endpoints and hold by 9.8 ps on 7, at the
  final report. An ECO stage on the routed database is the next step.
- The utilization after routing (56%) is above the 54% target. At the routed
  area of 13,482 um2 the 54% core is about 224 x 112 um.
- ORFS's antenna loop after routing cost an hour. ``SKIP_ANTENNA_REPAIR_POST_DRT``
  should be set, since the kit has no diode, and the check left to sign-off.
