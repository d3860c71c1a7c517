Partition sign-off 1: layout and timing checks on the routed partition
=======================================================================

We ran the sign-off command on the routed partition of part_route_1 (RTL of
d107077), with every layout, logic and timing check that finishes in minutes::

  signoff run signoff/obr_part.toml -j 6 --only placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,size,structure

It took 16 minutes. The checks left out are the function checks that CI runs
on every change (lock, design, bench, coverage, mutants), and gatesim, equiv,
rtl, crossings, frozen, antenna, power, ir, drc, lvs, rebuilt, goals, faults
and record, which were not run. This is not the full run that sign-off
needs.

Verdict::

  SIGNOFF FAIL obr_part (not signed off): 10 passed; failed: structure, slack, clocks, electrical

============ ========= ===========================================================
check        verdict   figure
============ ========= ===========================================================
placement    PASS      4 of 4
macros       PASS      11 of 11
grid         PASS      7 of 7
routing      PASS      6 of 6
parasitics   PASS      3 of 3
corners      PASS      11 of 11
size         PASS      49,298 synthesized cells
sdc          PASS      20 of 20
constrained  PASS      19 of 19
exceptions   PASS      3 of 3
slack        FAIL      setup -18.4 ps (30 of 14,528 endpoints, -209 ps in all);
                       hold -8.0 ps (4 endpoints, func and shift, FF)
clocks       FAIL      clock pin transition 64.5 ps at typical against 60 (3 pins)
electrical   FAIL      scan_en transition 292 ns at 6,974 SE pins
structure    FAIL      28 unread inputs and 3 constant outputs not listed
============ ========= ===========================================================

The figures line::

  synth_cells=49298 die_area_um2=24200 core_area_um2=23998 cell_area_um2=7073.9
  wire_length_um=3.6797e+05 period_ns=1.111 setup_slack_ns=-0.018427 hold_slack_ns=-0.008021

Causes
------

- Setup: the worst path runs from ``u_book.bank_search_addr[3]`` to
  ``u_book.lookup_cut``, the book's lookup compare. The tree stage had it at
  +6.5 ps on estimated parasitics; routing cost 25 ps.
- Hold: four write-data pins of the level SRAM (``u_l.u_macro/wd_in``) from
  the level write queue, at the fast corner, where the SRAM's typical view
  takes the 10% derate.
- Electrical: ``scan_en`` is held at 0 by case analysis in the functional
  SDC, so repair never buffers it, and it reaches every scan flop as one net.
  The flow needs a buffer tree on it after the chains are stitched.
- Clocks: three leaf clock pins in the book's bank queue, a leaf that drives
  too many sinks at typical.
- Structure: the byte address bits, reserved fields and the steering fields
  that the top has already used are unread, and the update's venue field is
  0 at the partition. These are by the interface and are now listed under
  ``[[allow]]`` in the partition's configuration, with their reasons. The
  check then passed alone (``--only structure``)::

    PASS  structure    7 of 7 items passed, 64 s
          note: constant outputs that are listed: 3
          note: unread inputs that are listed: 28

Not run
-------

The antenna check was left out because ORFS's own ``check_antennas`` took
about 20 minutes a call on this layout, and drc, lvs, power and ir would not
have finished before the session's runs were stopped. The misses above stand
in signoff/pending.
