Physical checks 3: the project's own scripts on the signed-off partition and the rebuilt top
===========================================================================================

The project's own checks on the layouts of part_eco_1 and top_route_3 (the
top before any ECO). Commands as in mk/phys.mk, mk/scan_sim.mk, with
``PHYS_OUT=build/phys3``.

SLVT share
----------

::

  partition     51930 cells  LVT  20.4%  RVT  71.7%  SLVT   7.9% of cells,   6.4% of cell area
  top           27791 cells  LVT   1.5%  RVT  98.5%  SLVT   0.0% of cells,   0.0% of cell area
  chip         443231 cells  LVT  19.2%  RVT  73.4%  SLVT   7.4% of cells,   6.0% of cell area
  PASS slvt chip 7.40% of 443231 cells (6.04% of cell area), at most 32%

Clock latency and skew
----------------------

On the final databases with the flow's extraction (6_final.spef):

========= ======= ================== =====================
level     corner  register latency   skew
========= ======= ================== =====================
obr_part  SS      0.255 to 0.296 ns  41 ps
obr_part  FF      0.152 to 0.192 ns  40 ps
obr_top   SS      0.841 to 0.985 ns  144 ps (clk_core)
obr_top   FF      0.490 to 0.618 ns  128 ps (clk_core)
obr_top   SS      0.154 to 0.168 ns  14 ps (clk_apb)
========= ======= ================== =====================

Against phys_2, the top's clk_core skew went from 126 to 144 ps at SS: the
port registers of merge 0 now stand 90 to 180 um from the west edge, and
sign-off's port-skew item fails on them (signoff_top_2).

Scan shift simulation
---------------------

``make scan-sim-top`` with the final databases of both levels
(``SCAN_PART_ODB`` and ``SCAN_TOP_ODB`` set to 6_final.odb): every chain of
every partition copy (4 of 1,741 flops each) and of the top (4,608 flops)
flushes with VDD_SW on. With VDD_SW off, the chains of the switched
partitions read clamped and their clocks stay still, and the other chains
flush::

  SCAN PASS obr_top, VDD_SW on
  SCAN obr_top: VDD_SW off, PWR_STATUS 00000050 (state 0, isolation 1, switched clock enable 0)
  SCAN PASS obr_top, VDD_SW off

The Verilator build of the routed top took 697 s; each shift run about two
minutes.

Flat timing
-----------

The script now reads each level's netlist and extraction from its sign-off
run, one corner's SPEF with the matching libraries, and every partition copy
by its instance path. Drivers with no load (unused SRAM data bits, dummy
clock loads, unread inputs) have no net in an extraction, so only drivers
with loads must be annotated: none was left without parasitics, where
phys_2 stopped on 1,731. The SDC's port budgets count from the clock's mean
arrival, which in the flat netlist takes in the partitions' registers, so
port paths are left to the top's own timing and flat timing judges paths
between registers. A header-only SPEF for the partition (tests/cases) is the
bad input: the run must fail on its unannotated drivers.

Inputs: the top of top_route_3 (signoff_top_2's export and extraction) and
the partition of part_eco_1 (signoff_part_3's).

======== ======== ============================================ =======================================
mode     corner   setup                                        hold
======== ======== ============================================ =======================================
func     slow     -116.0 ps at u_part_7/u_ingress.ev_in[47],   +20.6 ps
                  TNS -150.8 ps; the top's own paths +13.1 ps
func     fast     met (partitions +238.6 ps)                   -49.1 ps at merge 0's scan inputs, TNS
                                                               -1,204 ps; partitions -26.4 ps at
                                                               u_part_2/rst_q
shift    slow     met                                          +20.6 ps
shift    fast     met                                          -49.1 ps (merge 0), TNS -716.5 ps;
                                                               partitions +10.1 ps
======== ======== ============================================ =======================================

The flat run fails (``make flat-timing`` exit 2). The setup miss is the event bus of stream 3 into u_part_7: place16012, a
BUFx3 after u_stage_3, drives 70.6 fF and reaches the partition's input
buffer with 1.49 ns of transition. Sign-off's slew item of the top reports
the same nets (191 pins at SS); the ECO stage's slew repair is the fix.

The top's hold misses are those of its own sign-off (signoff_top_3). The
partitions' -26.4 ps at FF is at u_part_2's reset register, whose input
comes from the top's reset tree; inside the partition alone hold is +3.5 ps
(signoff_part_3).
