Partition route 2: the frozen RTL routed to GDS
================================================

This run takes the partition from synthesis to GDS on the frozen RTL
(48dde35 for the partition's files) with the flows of 9fa3bae. Threads: 4,
and 10 for routing and finishing. It ran in build/obr_part_next and was then
moved to build/obr_part.

What changed
------------

- RTL: the Icarus-compatible rewrite of the book, node queue and own table
  (the former sim/fourstate/icarus_rtl.patch) is now the RTL.
- Synthesis keeps register names and encodings (``-nofsm`` and
  ``--no-implicit-memories``). Sign-off's rtl check had failed 1,194
  registers of the first routed partition, because the ingress FIFOs' bits
  were renumbered after their unread bits were dropped, and the mover's
  states were recoded.
- The flow reads obr_part_flow.sdc, the functional mode with scan_en free,
  so repair builds a buffer tree on the scan enable.
- The grid has M2 rails over the M1 rails, joined to the M5 straps. The first
  routed partition dropped 1.22% at sign-off against 0.6%.
- Setup is repaired with 25 ps to spare (the first run lost 25 ps from the
  tree's estimate to sign-off), and clusters hold at most 20 sinks (a heavy
  leaf reached 64.5 ps of clock transition).

A 30 ps hold margin was tried first and put 7,416 endpoints under repair at
the tree stage, so hold keeps its 15 ps.

Results
-------

::

  Scan: 6964 flops replaced by SDFH, 0 sequential cells left plain
  Design area 12990 um^2 54% utilization.        (placed)
  worst slack max 25.7                            (clock tree, SS, estimated)
  worst slack min 15.0                            (clock tree, FF, estimated)
  [INFO RSZ-0032] Inserted 3730 hold buffers.
  Total          2445827        612275           25.03%             0 /  0 /  0
  Took 4217 seconds: detailed_route ...
  Design area 13481 um^2 56% utilization.        (final)

Detailed routing took seven rounds to reach no violation (18,347, 2,322,
1,751, 32, 4, 4, 0) in 70 minutes at 10 threads. Sign-off's own extraction
and timing of the routed layout (build/signoff/part_eco, ``--only
parasitics,slack,clocks,electrical``)::

  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row obr_part:slack: remove the row
  FAIL  clocks       10 of 11 items passed
        fail pending/*: nothing fails under the pending row obr_part:clocks: remove the row
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 26 pins over; worst _61946_/A 0.3372 ns (at most 0.32)
  figures: period_ns=1.111 setup_slack_ns=0.009112 hold_slack_ns=0.002735

Both failures were the stale pending rows, which are now removed. The ECO
stage was not needed for timing and was not run on this layout.

============================ ============= ============= ============= =============
figure                       placement     clock tree    global route  sign-off
============================ ============= ============= ============= =============
setup WNS (SS)               --            +25.7 ps      +2.6 ps       +9.1 ps
hold WNS (FF)                --            +15.0 ps      +12.5 ps      +2.7 ps
hold buffers                 0             3,730         3,733         3,733
utilization (design area     54%           55%           --            56%
over the core)
routing                      --            --            0 overflow    0 violations
============================ ============= ============= ============= =============

============================ ======================= =======================
figure                       part_route_1            part_route_2
============================ ======================= =======================
setup WNS at sign-off        -18.4 ps (30 endpoints)  +9.1 ps
hold WNS at sign-off         -8.0 ps (4 endpoints)    +2.7 ps
scan_en                      unbuffered, 292 ns       buffered
clock transition             64.5 ps on 3 pins        within 60 ps
cells synthesized            49,298                   49,075
============================ ======================= =======================

Left open
---------

- 26 pins at SS, 34 at FF, exceed the 320 ps slew limit by up to 32 ps after
  extraction. The ECO stage runs repair_timing only; repair_design on
  sign-off's parasitics is the next step.
- Utilization after routing is 56%, above the 54% target, at the same
  220 x 110 um outline.
