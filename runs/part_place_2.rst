Partition placement 2: the own table's apply decision
======================================================

The second run placed the partition in the 240 x 120 um outline of run 1,
with the RTL of that time (67,856 placed cells, 8,410 scan flops). Placement
finished and was legal. Timing at SS, with the scan flops in, 5% OCV, the
fakeram's 10% and 33 ps of setup uncertainty, on placement parasitics and
ideal clocks::

  worst slack max -210.8
  tns max -257705.0
  cells 67856 (flops 8410), taps 3450; SLVT 10.0% LVT 25.2% RVT 64.7%
  cell+tap area 9097 um2, macros 6320 um2, core 28574 um2, utilization 54.0%

Of the 1,602 failing endpoints, 1,600 are in ``u_own``::

  u_book -> u_book      2  worst   -21.8  u_book.bank_search_addr[15] -> u_book.lookup_whole
  u_own -> u_own     1600  worst  -210.8  u_own.current[82] -> u_own.slot_reason[26]

Cause
-----

Every failing path starts at the head of the own table's record FIFO and ends
at a slot register. In one cycle the head record is compared with all 16
slots (level, and the 48-bit serial compare of the arrival sequence, which is
a subtraction and a zero test), the 16 matches are ANDed with the pending
bits and ORed into the stall, and the resulting ``apply`` enables about 1,600
flops: every slot's ahead, reason, tag and pending bits and the FIFO shift.
The worst path takes 20 cells and 994 ps to form the stall, mostly OR5x1
after OR5x1 in the compare, and 260 ps more to fan ``apply`` out::

  116.4   116.4 v u_own.current[82]/QN (SDFHx2_ASAP7_75t_R)
   ...
   64.1   648.7 v _085884_/Y (OR5x1_ASAP7_75t_SL)
   66.6   715.3 v _085885_/Y (OR5x1_ASAP7_75t_SL)
   ...
   42.2   994.0 ^ _085935_/Y (OA21x2_ASAP7_75t_SL)
   48.2  1042.2 ^ place11890/Y (BUFx2_ASAP7_75t_L)
   ...
   18.3  1252.6 ^ _121542_/Y (OAI21x1_ASAP7_75t_R)

This is a structure of the RTL, not of the placement: the logic depth alone
exceeds the period, so neither sizing nor Vt can recover 211 ps. The fix
belongs in ``obr_own``: compute the match vector a cycle ahead for the next
FIFO entry and correct it for the slot that the current record changes, or
register the stall, so that ``apply`` leaves a flop.

Global placement also took 16.5 of the run's 34 minutes, in 15
routability-driven rounds that each reverted to a snapshot::

  [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1737
  ...
  [INFO GPL-0049] Routing congestion (1.1366) higher than minimum (1.1358).

Routability-driven placement is now off, which the CI flow needs for its time.

======================================= ===========
figure                                  run 2
======================================= ===========
placed WNS at SS (ps)                   -210.8
placed TNS at SS (ps)                   -257,705
failing endpoints (in ``u_own``)        1,602 (1,600)
SLVT share of cells                     10.0%
placed utilization                      54.0%
global placement time                   16.5 min
======================================= ===========

Not checked in this run: hold (clocks are ideal before the tree), global
routing and the fast corner.
