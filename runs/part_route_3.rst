Partition route 3: wider M6 pins and budgets from the top, built aside
========================================================================

A rebuild of obr_part with three changes, made in a build tree of its own
from 3e3af42 and run through synthesis, routing, the ECO stage, the views and
a full sign-off (PART_ROUTE_CORES=6, signoff -j 4). Its verdict is SIGNOFF
FAIL on clocks, so none of its flow changes landed: the partition of the
repository is still that of signoff_part_4, which the top of this pass uses.
The changes and figures are kept here for the next build.

Changes
-------

- M6 supply pins 0.544 um wide in place of 0.288 um (pitch 5.4 and offset
  unchanged), the widest that the technology LEF's width table allows on
  M6. In sign-off's model the partition's current enters at the middle of
  each M6 pin, and the pins carried about half of the top's VDD and VSS drop
  (top_ir_3).
- Input budgets from what the top delivers: the spine's inputs reach the
  farthest copy (u_part_7) up to 807 ps after that copy's mean register
  clock at SS, so ev_*, own_*, cfg_*, upd_credit and scan_in get 820 ps in
  the SDC and in the [[timing.port]] entries; rst_n gets -140 ps early and
  480 ps late, since the top's reset copy beside the pin is clocked about
  when the clock enters the partition and can change 140 ps before the
  partition's registers at FF (their mean insertion delay of 158 ps, less
  the copy's clock-to-output of 42 ps, plus up to 22 ps of lead).
- Views: write_timing_model counts a port's driving cell into every arc, on
  data inputs too (up to 34 ps at SS, which made the views' hold arcs that
  much too easy), so the view sessions take the data inputs with a bare
  transition (320 ps for setup, a sharp edge for hold) and the view states
  the 320 ps input limit on each input pin.

Result
------

======================= ======================= ============================
item                    signoff_part_4          this build
======================= ======================= ============================
verdict                 SIGNOFF PASS            SIGNOFF FAIL: clocks
setup, func             +22.7 / +239.4 /        +4.6 / +90.6 / +116.5 ps
SS / TT / FF            +279.6 ps
hold, func              +35.3 / +14.9 / +3.5    +36.9 / +17.0 / +3.9 ps
SS / TT / FF            ps
clock-pin slew, TT      met                     85.6 ps on 13 of 6,964 pins,
                                                worst in u_book's bank queue
IR (sign-off)           0.354% (VSS)            0.398% (VSS), 0.353% (VDD)
routed utilization      56.2%                   56.3%
cells placed            51,930                  52,186
router, drc             0, 0                    0, 0
======================= ======================= ============================

Detailed routing at 6 threads took 58 minutes and peaked at 19.6 GB; its
first attempt was killed at 18 GB while the top's ECO and sign-off ran
beside it.

Left open
---------

- The clock-pin slew on 13 leaves of u_book's bank queue, which the earlier
  build met with the same tree settings: not diagnosed in this pass.
- Whether the wider pins reach the top's IR target needs a top built on
  these views; top_ir_3 predicts VDD about 1.76% and VSS 2.14% from the M6
  share alone.
- The top's SDC must give the partitions' inputs what the new budgets leave,
  with the partition's registers at the pins taking 1111 - 820 ps.
