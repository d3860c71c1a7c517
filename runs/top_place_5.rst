Top placement 5: counters without the adder map, and the isolation fanout
=========================================================================

Run 6 synthesized the top without the kit's adder map, so ABC builds the
carry of the 32-bit event counters. The anchored spine stages of run 5 stay.
The partition is still the stand-in abstract of run 1, so every figure below
is an estimate that leaves out paths inside the partitions.

Synthesis gave 18,144 standard cells and no half or full adders. Placement
legalized cleanly, and a global route of the placed database in a scratch
session had no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1821020        503334           27.64%             0 /  0 /  0
  M4             1692383        318050           18.79%             0 /  0 /  0
  Total         12781735       1235096            9.66%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 746138 um

Run 7 repeated run 6 with the scripts as they now stand. Its constraints
add a 10% derate on the partitions and drivers on the clock ports, and its
hooks differ only in form.

============================ ============= ============= =============
figure                       run 5         run 6         run 7
============================ ============= ============= =============
standard cells (no taps)     21,439        21,198        21,200
of which buffers             5,079         4,846         4,848
of which flip-flops          4,595         4,595         4,595
standard cell area           2,929 um2     2,909 um2     2,909 um2
utilization (cells, taps     73.4%         73.4%         73.4%
and partitions over core)
setup WNS                    -177.2 ps     -214.1 ps     -215.7 ps
setup TNS                    -12,643 ps    -5,057 ps     -5,135 ps
hold WNS (FF, ideal clock)   +21.1 ps      +20.7 ps      +20.3 ps
global route overflow        not run       0             not run
============================ ============= ============= =============

Failing endpoints of run 7::

  GROUP u_return_3                15 endpoints worst   -215.7 total    -2840.5
  GROUP u_merge_1                123 endpoints worst    -33.8 total    -2294.9

- The counters of ``u_apb_core`` now meet timing, so TNS fell by 7.6 ns.
- ``u_return_3`` is the path from the isolation register through the east
  clamps and back to the third return stage (run 4). The register sits in
  the sequencer below the control pins, so the path is about 700 um long in
  one cycle. The spine's feed, own-order and update paths are register to
  register. This path and the scan chains are not. The scan chains are timed
  in shift mode only.
- ``u_merge_1`` selects one of four 64-bit FIFO heads with a round-robin
  pointer whose decode drives up to 45 loads. It misses by up to 34 ps
  before timing repair, which ORFS runs only after the clock tree.

Sign-off, early
---------------

``signoff run --early`` on the placed database of run 7 passed lock,
placement, sdc, constrained and exceptions (``SIGNOFF PARTIAL``). It did so
only with ``[[timing.port]]`` entries that the locked limits lack, for the
scan ports, the clocks, ``pwr_good``, the resets and ``test_mode``, and for
every port in shift mode, and with slow, typical and fast views of the
stand-in partition. Without those entries ``sdc`` fails on drivers, loads
and shift-mode budgets. Sign-off counted the partitions as typical-only
views, so the constraints derate them 10%.

Left open
---------

- The isolation register needs a copy in the east spine (RTL). Until then
  the worst path is 216 ps short.
- Hold, clock skew and port budgets after the clock tree were not checked.
- The real partition abstract was not available. The partition flow's own
  run gives 67,040 cells, against 24,000 planned, so the 190 x 95 um outline
  will grow. The floorplan hook then stops with ``FLW-911`` and names the die
  size that the new outline needs.
