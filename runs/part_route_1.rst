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

Left open
---------

Detailed routing was slow: its first pass left 11,691 violations and took
about 40 minutes at 6 threads. The figures of the routed and final database
are in the sign-off record when it has run.
