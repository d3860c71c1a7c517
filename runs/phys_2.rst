Physical checks 2: the project's own scripts on the routed layouts
==================================================================

The project's scripts (``make phys`` targets, Physical checks 1 for their
self-tests) on the layouts of part_route_2 and top_route_2.

==================== ========================== ====================================== ========
check                layout                     figure                                 verdict
==================== ========================== ====================================== ========
utilization          partition, placed          54.13% of the 220 x 110 um core        PASS
clock, SS            partition, final           registers 0.253 to 0.296 ns, 43 ps     PASS
clock, FF            partition, final           registers 0.150 to 0.192 ns, 43 ps     PASS
IR, VDD              partition, final           39.4 mW, 0.650%, 0.813% at 1.25 times  FAIL, over 0.75%
IR, VDD              top, final                 2.842%, 3.553% at 1.25 times           FAIL, over 2.25%
IR, VDD_SW           top, final                 3.062%, 3.827% at 1.25 times           FAIL, over 2.25%
flat timing, func    both final netlists, SPEF  1,731 drivers without parasitics       FAIL
scan shift           partition, final           4 chains of 1,741 flops flush          PASS
scan shift           top, final, VDD_SW on      all chains flush (14,184 shift cycles)  PASS
SLVT share           both levels, final         partition 7.90%, top 0.00%, chip 7.43%  PASS
clock, SS            top, final                 clk_core 0.872 to 0.999 ns, 126 ps     PASS
clock, FF            top, final                 clk_core 0.518 to 0.622 ns, 104 ps     PASS
==================== ========================== ====================================== ========

The partition's figures agree with sign-off's (0.651% drop at the workload,
43 ps of skew against its own clock check's pass). The partition's register
clock latency fell from 0.275 to 0.384 ns at SS on the first tree to 0.253 to
0.296 ns, with the smaller leaf clusters.

Flat timing read both final netlists (441,691 instances linked) and the
ORFS SPEF of each level, the partition's by each instance path, and found
1,731 drivers without parasitics, so it fails by design and its slack
figures are not usable yet (-665 ps setup at upd1_data[28] and -804 ps hold
at own_ready in func at SS, which sign-off at the top does not see at that
size). The unannotated drivers are the next thing to look at.

Not finished when the session's runs ended: flat timing in shift at FF,
and the top's scan shift simulation with VDD_SW off.
