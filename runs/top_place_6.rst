Top placement 6: the real partition abstract
============================================

Runs 8 to 10 are the first to place the top around the real partition
abstract, written by the partition flow from its placed database. The
partition grew from the plan's 190 x 95 um to 240 x 120 um (runs 8 and 9)
and then settled at 220 x 110 um (run 10), so the floorplan no longer fitted
the 806 x 260 um die, and every size in the top's scripts had to follow the
partition instead of fixed numbers.

What changed
------------

- ``config.mk`` reads the partition's outline from its LEF and sets the die
  to 4 W + 46 by 2 H + 70 um, which is 1006 x 310 um now. The floorplan hook
  still stops with ``FLW-911`` when the die and the LEF disagree.
- The bump map is written by ``flow/obr_top/bumps.py`` from the die size
  (``make top-bumps``). For 806 x 260 um it reproduces the old hand-written
  map exactly. For the new die it has 20 x 6 bumps, and two bump rows now
  lie in the spine, so the east half has VDD bumps in both.
- ``pdn_check.tcl`` stops with ``FLW-924`` when the bump map leaves more than
  one pitch of a die edge without bumps, which is what a map generated for
  another die does.
- ``check_floorplan_top.tcl`` derives the die, rows, columns, spine, keep-out,
  corridor and pin windows from the partition's outline as placed in the
  database.
- The comment on ``DETAIL_PLACEMENT_ARGS`` is corrected. The legalizer's
  limits are in um (``DPL-0005`` reads 450 um as 1,666 rows), so ``{2000
  400}`` allows 400 um, not the 108 um that Top placement 4 gives.
- Run 9 only: the east copies of the isolation and clock enables
  (``iso_east_q``, ``group_clk_en_east_q``, ``venue_clk_en_east_q``) are
  anchored east of the keep-out with stage 3.

The floorplan check passed on run 8::

  Floorplan check passed: build/obr_top/results/asap7/obr_top/base/3_place.odb

It failed as it should on a copy of that database in which ``u_part_5`` was
moved 6 um west and one buffer was put at (500, 145) um, inside the new
keep-out, which the old fixed coordinates would have missed::

  FAIL u_part_5 and u_part_7 do not share a column
  FAIL u_part_5 starts at x = 755.04, not 761.0
  FAIL u_part_5 is not fixed (PLACED)
  FAIL 1 cells in the keep-out or corridor, first place16860
  Floorplan check failed: 4 faults in build/fl3/bad_place.odb

A bump map generated for a 1006 x 210 um die failed the power grid check::

  [ERROR FLW-0924] The bump map leaves 124.0 um of the die edge without bumps. Regenerate it with make top-bumps.

Timing
------

Setup got much worse with the real abstract. The failing endpoints of run 8,
by the instance that holds them::

  GROUP u_return_3                41 endpoints worst   -422.9 total   -13269.1
  GROUP u_merge_1                568 endpoints worst   -322.4 total   -85193.8
  GROUP u_part_5                   2 endpoints worst   -214.9 total     -222.9
  GROUP g_feed[1]                 66 endpoints worst   -206.9 total    -3513.1
  GROUP g_feed[3]                164 endpoints worst   -204.9 total    -8113.7
  GROUP u_return_2                18 endpoints worst   -178.7 total    -2825.0
  GROUP u_stage_2                108 endpoints worst   -167.0 total    -8840.4

- ``u_return_3`` and ``u_merge_1`` start at ``iso_east_q``. The placer left
  it at (290, 158) um, beside the sequencer and 200 um west of the keep-out,
  so its net runs nine buffers (890 ps) before it reaches the clamps of
  venues 4 to 7. The clamped update of venue 7 then enters the merge 1 FIFO
  and the third return stage in the same cycle. Run 9 anchors the east
  copies east of the keep-out.
- ``g_feed``, ``u_return_2`` and ``u_stage_2`` start at
  ``u_core_reset_sync.rst_out_n``. One synchronizer output drives the
  synchronous reset of every spine register, through eight buffers (1,190
  ps) across the 1006 um die. The reset needs registered copies per region
  (RTL).
- ``u_part_5/rst_n`` has a setup time of 427 ps in the partition's slow
  view, so the top has 651 ps from the tap's reset register to the pin and
  uses 866 ps. Either the partition registers ``rst_n`` at its pin, or the
  tap's register moves next to the partition.

The partition's internal paths are not part of these figures, because the
abstract hides them.

Results
-------

Run 7 is the last run on the 190 x 95 um stand-in (Top placement 5). Slack is
at SS with ideal clocks and placement parasitics. Hold is the worst over
both corners.

============================ ============= ============= ============= =============
figure                       run 7         run 8         run 9         run 10
============================ ============= ============= ============= =============
partition outline            190 x 95 um   240 x 120 um  240 x 120 um  220 x 110 um
die                          806 x 260 um  1006 x 310 um 1006 x 310 um 926 x 290 um
standard cells (no taps)     21,200        22,004        21,851        21,382
of which buffers             4,848         5,606         5,453         4,984
of which flip-flops          4,595         4,601         4,601         4,601
standard cell area           2,909 um2     3,096 um2     3,089 um2     3,022 um2
tap cells                    5,426         6,614         6,614         6,050
utilization (cells, taps,    73.4%         78%           78%           76%
partitions over core)
setup WNS                    -215.7 ps     -422.9 ps     -283.3 ps     -162.6 ps
setup TNS                    -5,135 ps     -160,267 ps   -39,998 ps    -3,691 ps
hold WNS (ideal clock)       +20.3 ps      +23.4 ps      +21.1 ps      +21.0 ps
largest legalizer move       not recorded  114.6 um      115.6 um      109.1 um
============================ ============= ============= ============= =============

In run 9 the east copies stand at (530, 180) um, east of the keep-out, and
TNS fell from -160 ns to -40 ns. The failing endpoints::

  GROUP u_return_3                33 endpoints worst   -283.3 total    -6892.7
  GROUP u_part_5                   1 endpoints worst   -212.9 total     -212.9
  GROUP u_merge_1                253 endpoints worst   -173.0 total   -29818.8
  GROUP u_part_7                   1 endpoints worst   -135.7 total     -135.7
  GROUP u_stage_3                 35 endpoints worst    -82.9 total    -2077.5
  GROUP u_own_steer               51 endpoints worst    -37.7 total     -860.9

- ``u_return_3`` now starts at ``g_venue[5].u_tap.part_rst_n``, which also
  masks venue 5's outputs ahead of the clamps, through five buffers.
- ``u_merge_1`` still starts at ``iso_east_q``. The clamps of venue 7 stand
  at the east end, and the clamped update reaches the merge 1 FIFO in the
  same cycle. A register behind the clamps (RTL) would end that path.
- The reset paths into ``g_feed`` and ``u_stage_2`` met in run 9, so those
  are sensitive to where placement puts the buffers and will return.

Note that run 9 was timed against the partition's views of a later partition
run (220 x 110 um), which appeared while run 9 was placing, so its interface
figures are slightly off. That partition outline made the committed bump map
stale, and the grid stopped as it should::

  [ERROR FLW-0920] Feed point of VDD at 482.6875 um is off the east half's finger pattern.

Run 10 repeats run 9 on the 220 x 110 um abstract, with the bump map
regenerated for the 926 x 290 um die by ``make top-bumps``. The shorter spine brought TNS to -3.7 ns::

  GROUP u_return_3                23 endpoints worst   -162.6 total    -2836.1
  GROUP u_part_5                   1 endpoints worst   -137.5 total     -137.5
  GROUP u_part_7                   1 endpoints worst   -135.0 total     -135.0
  GROUP u_merge_1                 29 endpoints worst    -21.9 total     -412.9
  GROUP u_own_steer               13 endpoints worst    -15.1 total      -42.6
  GROUP u_stage_3                 31 endpoints worst     -8.7 total     -126.9

The worst paths are now the taps' reset registers, into the third return
stage and into the partitions' ``rst_n``.

The floorplan check first failed on run 10 with ``FAIL 206 cells in the
keep-out or corridor``. They were row end caps, such as
``PHY_EDGE_ROW_419_w_e_Right_666`` at x = 442.908 to 443.016 um, which
overlap the keep-out by 16 nm because row ends are snapped to the site grid.
The check now allows its 0.1 um tolerance at a cell's edges. It then passed
on run 10 and still failed on the bad database above.

Left open
---------

- The reset distribution and the partition's ``rst_n`` budget need RTL
  changes, in the top and in the partition.
- Repair reported three floating nets (``RSZ-0020``) in run 8, which were not
  traced.
- No global route, clock tree or sign-off was run on the new floorplan.
- A new partition outline needs ``make top-bumps`` and a fresh top run, and
  nothing else. The bump map in the repository is for 926 x 290 um.
