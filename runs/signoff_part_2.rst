Sign-off, partition 2: the full run
===================================

The full ``signoff run`` of obr_part on the layout of part_route_2 (RTL
48dde35, flows of 9fa3bae, views written from the final database one corner
a session), with every check, both modes and every corner, recorded with
``--record`` into runs/signoff.csv::

  signoff run signoff/obr_part.toml -j 6 --record --out build/signoff/obr_part

Verdict::

  SIGNOFF FAIL obr_part (not signed off): 26 passed; failed: ir; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ======== ===================================================
check        result   figure or note
============ ======== ===================================================
slack        PASS     36 of 36 items; setup +9.1 ps (SS), hold +2.7 ps (FF), func and shift
clocks       PASS     10 of 10 items
electrical   OPEN     26 pins at SS (23 at TT, 34 at FF) up to 0.352 ns of slew against 0.32, worst on _61946_/A
ir           FAIL     VDD 0.651% and VSS 0.64% against 0.6%, at clkbuf_leaf_29_clk_core (31.3, 75.6)
drc          PASS     49 of 242 windows drawn by the check; 18,349 markers in 15 rules that stock blocks break too
lvs          PASS     the kit has no LVS deck; metal and vias traced to the cells' pins
rtl          PASS     9 of 21,722 compare points rest on random cycles (the stash valid bits, listed as retimed)
equiv        PASS     scan_en = 0
gatesim      PASS     22 of 22
bench        PASS     event interval 4.00, same level 4.00, same order 7.89 cycles
coverage     PASS     lines 100% (1,355), branches 100% (569)
mutants      PASS     29 of 30 and 20 of 20; survivor 25 (all) at obr_mover.sv:382, argued in Verification 1
power        PASS     39.7 mW on the workload
size         PASS     49,070 synthesized cells
others       PASS     lock, design, structure, placement, crossings, grid, parasitics, corners, routing, macros, exceptions, constrained, sdc, goals
N/A                   frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, record (first record)
============ ======== ===================================================

Against the first routed partition (signoff_part_1, RTL d107077), setup went
from -18.4 to +9.1 ps, hold from -8.0 to +2.7 ps, the clock transition from
64.5 ps to within 60 ps, and scan_en from unbuffered (292 ns) to a buffer
tree. The rtl check, not run before, fails on the first layout (1,194
registers, because synthesis renumbered the ingress FIFOs' bits and recoded
the mover's states) and passes on this one. drc, run on the first layout
during this pass, found 65 V1 corner-spacing markers (V1.S.3) between the
M1 to M5 via stacks and signal vias; with the M2 rails in the grid it finds
none. The drop fell from 1.22% to 0.65%.

The project's own scripts on the same layout: utilization 54.13% placed
(PASS, 53.5% to 54.5%), clock latency 0.253 to 0.296 ns at SS and 0.150 to
0.192 ns at FF with 43 ps of skew over the 6,964 registers, and IR 0.650% at
the workload (0.813% at 1.25 times peak load, FAIL against 0.75%).

Left open
---------

- IR: the worst drop is at a clock leaf buffer in the 17 um channel between
  the H0 and H1 SRAM columns, where the M5 straps stop at the macros' halo.
  Straps in that channel are the next change to the grid.
- Electrical: 26 pins over the slew limit after extraction. The ECO stage
  does not yet run repair_design on sign-off's parasitics.
