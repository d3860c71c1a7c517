Physical checks 4: the project's own scripts on the rebuilt partition and top_route_4
=====================================================================================

The project's own checks on the partition of signoff_part_4 and the top of
top_route_4 (before any ECO), as in mk/phys.mk and mk/scan_sim.mk, with
``PHYS_OUT=build/phys4``. Flat timing reads both levels' exports and
extractions from signoff_part_4 and signoff_top_4.

======================= ===================================== ======== ===========
check                   result                                verdict  limit
======================= ===================================== ======== ===========
partition utilization   54.13% (cells, taps and SRAMs over    PASS     53.5% to
                        the 218.9 x 109.6 um core), placed             54.5%
SLVT share              partition 7.90%, top 0.00%, chip      PASS     32% of
                        7.36% of 445,409 cells                         cells
partition clock         0.255 to 0.296 ns at SS (41 ps),      PASS     none
                        0.152 to 0.192 ns at FF (40 ps)                stated
top clock               clk_core 0.836 to 0.994 ns at SS      PASS     none
                        (158 ps), 0.490 to 0.629 ns at FF              stated
                        (139 ps); clk_apb 21 ps at SS
partition IR (VDD)      0.336% at the workload, 0.420% at     PASS     0.75%
                        1.25 times (39.4 mW)
top IR                  VDD 2.842% at the workload, 3.553%    FAIL     2.25%
                        at 1.25 times; VDD_SW 3.062%, 3.827%
                        at 1.25 times (329.9 mW)
scan flush, top         every chain of every partition copy   PASS     --
                        (1,741 flops each) and of the top
                        (4,608) with VDD_SW on and off
======================= ===================================== ======== ===========

The top's clock skew rose from 144 to 158 ps at SS against phys_3. The
spread is set by the tree's west branches (top_route_4), and the port
skew item of sign-off fails on the same registers (signoff_top_4).

Flat timing
-----------

======== ======== ============================================ =======================================
mode     corner   setup                                        hold
======== ======== ============================================ =======================================
func     slow     -37.5 ps at u_part_7/u_ingress.ev_in[23],    +35.3 ps
                  TNS -76.7 ps; the top's own paths +25.1 ps
func     fast     met (partitions +313.0 ps)                   -27.7 ps at u_part_2/rst_q, TNS
                                                               -202.1 ps; the top's own paths -1.2 ps
                                                               at g_venue[4]'s east return register
shift    slow     met                                          +35.3 ps
shift    fast     met                                          -1.2 ps at the same return register,
                                                               TNS -2.7 ps; partitions +10.1 ps
======== ======== ============================================ =======================================

The flat run fails (``make flat-timing`` exit 2). Against phys_3 the setup
miss into u_part_7's event inputs fell from -116.0 to -37.5 ps, and the top's
hold at merge 0's scan inputs (-49.1 ps) is gone. The partitions' hold miss at
u_part_2's reset register, whose input comes from the top's reset tree, is
the one that phys_3 found (-26.4 ps then). Flat timing judges paths between
registers, so the input ports' hold of signoff_top_4 does not show here.

Self-tests and the four-state simulation
----------------------------------------

``make fourstate`` passes at both levels on the RTL, and
``fourstate-selftest`` and ``scan-sim-selftest`` fail on their bad inputs
as they must. ``phys-selftest`` failed at first on its last case: sta 3.1.0
rejects the header-only partition SPEF of tests/cases as a syntax error, so
flat timing failed, but not for the missing parasitics that the case is
meant to show. The case now annotates only the clock port's net, and the
self-test was run again. Every check failed on its bad input, flat timing
with ``420949 drivers with loads have no parasitics``::

  phys-selftest: every check fails on its bad input

The top's Verilator build for the scan flush took 450 s.
