Top placement 4: spine registers anchored
=========================================

After tap insertion the flow now places the registers of each spine stage on
free sites inside the stage's span and marks them firm (2,201 of them in
runs 4 and 5)::

  [INFO FLW-0914] Anchored 788 registers of u_merge_0 u_upd1_port.
  [INFO FLW-0914] Anchored 548 registers of u_stage_1.
  [INFO FLW-0914] Anchored 465 registers of u_stage_2 u_return_2.
  [INFO FLW-0914] Anchored 400 registers of u_stage_3 u_return_3.

The partition is still the stand-in abstract of run 1.

Two legalization faults came first
----------------------------------

- ``wire8778``, a BUFx16f that repair put on the Steiner path of
  ``scan_out[29]`` at (249, 255) um, in the margin above ``u_part_1``. The
  nearest row was 44 um away, beyond the legalizer's default of 500 sites.
  The legalizer now may move a cell up to 108 um (``-max_displacement {2000
  400}``).
- 29 anchored registers overlapped their neighbours after the timing-driven
  placer had upsized them, because the legalizer does not move firm cells.
  Each anchored register now keeps its own width free beside it.

Result
------

============================ ============= =============
figure                       run 2         run 5
============================ ============= =============
standard cells (no taps)     21,623        21,439
standard cell area           3,007 um2     2,929 um2
setup WNS                    -251.6 ps     -177.2 ps
setup TNS                    -4,353 ps     -12,643 ps
hold WNS (FF)                +9.7 ps       +21.1 ps
``upd1_data`` worst          -26 ps        met
``u_merge_0`` worst          -30 ps        met
============================ ============= =============

Run 2 timed the scan ports with the functional budgets, and run 5 does not,
so its TNS is not comparable. The port register of output 1 and merge 0 now
stand at the west end, and their paths are met.

The failing endpoints of run 5 by module::

  GROUP u_return_3                27 endpoints worst   -177.2 total    -3438.2
  GROUP u_apb_core                63 endpoints worst   -132.0 total    -7178.7
  GROUP u_merge_1                114 endpoints worst    -22.1 total    -1726.5
  GROUP u_stage_3                 20 endpoints worst    -11.2 total     -178.9

- ``u_return_3`` (configuration read data of venues 4 to 7) starts at the
  isolation register ``u_power_seq.iso_q``, west of the keep-out below the
  control pins. Its net reaches every clamp of the east partitions, up to
  x = 700 um, and the clamped read data comes back to the return stage at
  x = 430 um, about 700 um in one cycle. This crossing is not register to
  register. A copy of the isolation register in the east spine would end
  it. It would delay isolation by one cycle, which the four-cycle power-loss
  budget still allows. That is an RTL change.
- ``u_apb_core`` holds the 32-bit event counters (``own_rejects_q``,
  ``feed_drops_q``). The kit's adder map makes each a ripple chain of 30 half
  adders, 1,180 ps deep. Run 6 synthesizes without the adder map.
- ``u_merge_1`` misses by up to 22 ps on its 4:1 select, like merge 0 in
  run 2.

Not checked: global routing, clock tree, and the real partition's pins and
timing.
