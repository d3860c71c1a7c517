Release 4: the partition rebuilt on the hash place wait
=======================================================

This run rebuilt the partition from synthesis on the RTL of 1c97422, which
has the hash place wait (an add with no hash place waits in E2 while one
is about to be freed) and the APB slave's wait for its acknowledge
synchronizer after a reset. The next RTL, 57614eb (the mover's resident
step and the APB slave's field hold, design review rows W5 and W6), came
while it ran, and neither level of it has been laid out. The top was not
laid out in this run. This record gives what the partition's layout and
sign-off show for the flow.

How it ran
----------

A fresh clone of the branch that held the RTL change (087136e) started
``make signoff-part-views SIGNOFF_CORES=8`` at 19:55 UTC with an empty
build folder and the locked limits beside it (``signoff lock`` passed).
Before the partition's sign-off the clone was moved to 1c97422, whose
changes after 087136e are benches, cases and documents; no input of a flow
stage changed, so no stage ran again. The partition's sign-off
(``signoff run signoff/obr_part.toml -j 8``) started when the views were
written, at 23:54. The bench runs, mutant draws and CI of the same period
ran beside it, so the stage times below are longer than release_3's.

Partition layout
----------------

From the empty build folder to the views took 3 hours 59 minutes (release_3:
2 hours 11 minutes). Detailed routing took 4,891 s at 6 threads (release_3:
45 minutes), with the rounds ending at 18,312, 2,328, 1,717, 50, 3, 3 and 0
violations (DRT-0199, the count at the end of each round). Design area after
routing 13,632 um2 (57% of the core, against 13,317 um2 after placement).

================================= ===================== =====================
ECO round                         1 (moves clocks)      2 (no clock moves)
================================= ===================== =====================
before repair, setup / hold       +14.9 / -1.7 ps       +26.2 / +4.5 ps
clock buffers moved               10 (2 centred on      none
                                  their sinks, 8 onto
                                  straps)
slew repair                       10 buffers, 7 nets    none
setup repair                      1 buffer, 3 cells     none
                                  resized, 1 pin swap
hold repair                       59 buffers            68 buffers
nets without usable global routes none                  10, held
nets rerouted                     274                   135
detailed routing rounds           747, 55, 38, 0        206, 20, 17, 0
after, on its own estimates       +25.5 / +10.3 ps      +17.0 / +9.0 ps
================================= ===================== =====================

Partition sign-off
------------------

The run's verdict::

  SIGNOFF FAIL obr_part (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, rtl, gatesim, drc, lvs, ir, mutants and record
among them.

========================= =========================================== ==============
figure                    release_4 (1c97422)                         release_3
========================= =========================================== ==============
setup, func               +26.2 ps SS, +213.3 TT, +261.8 FF           +25.7 ps SS
hold, func                +12.2 ps FF, +22.2 TT, +38.0 SS             +14.0 ps FF
static IR                 VDD 0.39% (2.73 mV), VSS 0.33% (2.32 mV)    0.367% VDD
slew                      12 pins over 320 ps, worst 371.5 ps (SS)    none over
clock transition          12 of 7,043 clock pins over 60 ps, worst    53.3 ps
                          85.2 ps (TT)
mutants                   28 of 30 and 20 of 20; survivors 25, 29     --
shift setup               +4.563 ns SS                                +4.617 ns
power                     39.96 mW                                    39.80 mW
cells                     53,132 placed, 7,224.4 um2                  54,383 placed
========================= =========================================== ==============

The figures are read from the run's report.json and its IR logs.

The electrical check failed at slew, in func and shift at SS: 12 pins over
the 320 ps limit, the worst three at 371.5 ps (the B inputs of ``_52961_``,
``_52792_`` and ``_52783_``, all behind ``hold12324``), then ``hold12257``'s
net at 321.7 to 322.5 ps on eight pins. Both drivers are hold buffers of the
second ECO round. That round repairs slew before timing, and the hold
buffers that timing repair then adds are weak cells, one of which drove three
gates; nothing repaired their slew. Both hold buffers are HB4xp67 cells on
one source net (``_00744_``): ``hold12324`` drives net12319 (4 pins) and
``hold12257`` net12252 (8 pins).

A third ECO round was tried on a copy of the build, with a second slew
repair after timing repair. Its slew repair found two violations and
inserted nothing on either pass, and it held 16 nets without usable global
routes; it was stopped before routing, and the ECO stage is unchanged. Its repair
log counts both nets as repaired with no cell resized and no buffer added.
The drivers are HB4xp67, a cell of the platform's ``*xp*`` pattern in the
flow's DONT_USE_CELLS, which the resizer may then decline to resize; this
has not been checked.

The clocks check failed at one leaf: ``clkbuf_leaf_18_clk_core``, a
BUFx24 at (80.9, 47.8) um, drives 21 flops of
``u_book.g_bank_queue[0].u_queue`` spread from x = 77.8 to 108.3 um, and the
flops at the far end see 85.2 ps of transition at TT. The ECO's leaf
centring moves a leaf only when the centre of its sinks is more than 12 um
away, which this one's is not, and slew repair leaves clock nets alone. The
tree stage keeps such a wide leaf; the top's tree stage splits registers
over 30 um from their leaf (48067d2), and the partition's has no such
step yet.

What is open
------------

- The RTL of 57614eb has not been laid out. The next run rebuilds both
  levels with ``make signoff`` from a clean checkout.
- The partition's slew misses behind two hold buffers of the second ECO
  round, and its clock transition at one wide leaf (above), both need a fix
  in the flow before that run signs off.
- The partition's static IR, 0.39%, is above release_3's 0.367% and 1.0's
  0.354% (pending ``part_margins``); its cause was not read.
- The top was not laid out in this run: its flow takes more than an hour
  after the partition's views, its two ECO rounds and its sign-off as long
  again, which this run's remaining time did not hold. The tree-stage fix of
  48067d2 and the clamps' dont_touch of f05b6cb still have no full top run.
