Physical checks 7: the project's own scripts on the top of top_route_7
======================================================================

The project's own checks on the partition of signoff_part_4 (views of
signoff_part_5) and the top of top_route_7 after its ECO, with
``PHYS_OUT=build/phys7``::

  make -k phys-util phys-slvt phys-clock phys-activity-part phys-activity-top phys-ir PHYS_OUT=build/phys7
  make flat-timing PHYS_OUT=build/phys7 FLAT_TOP_NETLIST=build/obr_top/results/asap7/obr_top/base/6_final.v \
    FLAT_TOP_SPEF=<sign-off's extraction of this layout>/CORNER.spef \
    FLAT_PART_NETLIST=build/signoff/obr_part5/layout/final.v FLAT_PART_SPEF=build/signoff/obr_part5/parasitics/CORNER.spef

The top's extraction came from sign-off's timing group on the same layout,
run before signoff_top_7.

======================= ===================================== ======== ===========
check                   result                                verdict  limit
======================= ===================================== ======== ===========
partition utilization   54.13% placed                         PASS     53.5% to
                                                                       54.5%
SLVT share              partition 7.90%, top 0.00%, chip      PASS     32% of
                        7.38% of 444,557 cells                         cells
partition clock         0.255 to 0.296 ns at SS (41 ps),      PASS     none
                        0.152 to 0.192 ns at FF                        stated
top clock               clk_core 0.899 to 0.971 ns at SS      PASS     none
                        (72 ps), 0.524 to 0.589 ns at FF               stated
                        (65 ps); clk_apb 20 ps at SS
partition IR (VDD)      0.336% at the workload, 0.420% at     PASS     0.75%
                        1.25 times
top IR                  VDD 1.994% at the workload, 2.493%    FAIL     2.25%
                        at 1.25 times; VDD_SW 1.777%, 2.221%
                        at 1.25 times (329.8 mW)
flat timing             met in func and shift at SS and FF    PASS     --
======================= ===================================== ======== ===========

Flat timing
-----------

======== ======== ============================================ =======================================
mode     corner   setup                                        hold
======== ======== ============================================ =======================================
func     slow     +22.7 ps (partitions), +30.6 ps (top)        +35.3 ps (partitions), +57.9 ps (top)
func     fast     met                                          +10.1 ps (partitions), +13.6 ps (top)
shift    slow     met                                          +35.3 ps
shift    fast     met                                          +10.1 ps
======== ======== ============================================ =======================================

phys_5's miss of -130.6 ps at SS into u_part_5's configuration write data
is gone. Its cause was a 1,115 ps edge at the partition pins, which the
views did not charge (signoff_part_5); the top now keeps every partition
input within the views' 320 ps. The worst flat setup path is now the
partition's own (+22.7 ps, as in the partition's sign-off).

On the layout of top_route_6 after its first ECO round, flat timing also
met setup (+22.7 ps partitions, +26.3 ps top) and hold, but that run did not
pass: 80 drivers had no parasitics, because the scan output ports' old nets
kept the ports' names and read as the ports in the written netlist. The
ECO renames them now (top_route_7).

Top IR
------

VDD_SW now meets the top's share of 2.25% at 1.25 times peak, down from
2.412% (phys_5). VDD is at 2.493%, against 2.933%. Its worst point is a
clock buffer of the spine's tree (clkbuf_4_15_0_clk_core_regs at 466.1,
176.0 um) in the boundary channel's rows above the spine, where sign-off's
ir finds it too.

Scan flush
----------

``make scan-sim-top`` on the top's placed database (its default) failed
before simulating::

  SCAN FAIL obr_top: nets with more than one driver in the netlist

That netlist was written from the floorplan of top_route_7, where the scan
output ports' old nets still had the ports' names (the committed floorplan
now renames them, and top_route_7's ECO did so on the routed database). On
the routed top, ``SCAN_TOP_ODB=build/obr_top/results/asap7/obr_top/base/6_final.odb``,
every chain flushes with VDD_SW on and with it off (14,184 shift cycles;
4,592 top flops and 6,964 in each partition on their chains, and no clock
edge at u_part_4 to u_part_7 with the rail off).

Not run here
------------

- The self-tests (phys-selftest, scan-sim-selftest, fourstate-selftest,
  netsim-selftest) were not run again on these layouts; they last ran in
  phys_4 and netsim_2.
- The four-state simulation of the RTL was not run again (the RTL is that
  of phys_5).
