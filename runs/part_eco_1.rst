Partition ECO 1: slew, hold and the IR hotspot on the routed partition
======================================================================

This pass tried the ECO stage (``make part-eco``, flow/obr_part/eco.tcl) on
the routed partition of signoff_part_2, against sign-off's own extraction of
it (``--only parasitics``), to clear the two misses of that run: 26 pins over
the 320 ps slew limit, and the static drop of 0.651% against 0.6% at
clkbuf_leaf_29. It ran in a separate checkout and build folder, on the
commits from 324a692 to 49a3a5e as the stage grew (the result is from 49a3a5e), and its result then
replaced the partition in the main build before the top's finishing stage.
Threads: 4, then 6.

What the stage does
-------------------

- It reads the routed database and both corners' SPEF, and routes globally
  again for the nets that repair will touch.
- Clock buffers that sit within 3 um of a row end and more than 1.5 um from
  the nearest M5 VDD strap over their row move onto that strap. The hotspot
  of signoff_part_2 is such a buffer: the row in the hash channel ends at
  the H1 halo (x = 32.2 um), the last strap over it is at 28.0 um, and
  clkbuf_leaf_29 (a BUFx24) stood at 30.5 to 32.1 um, drawing its current
  through 3.3 um of M1 and M2 rail. Nine leaf buffers in the hash and node
  channels matched::

    ECO: clkbuf_leaf_29_clk_core moves onto the strap at 28.032 um
    ECO: clkbuf_leaf_23_clk_core moves onto the strap at 28.032 um
    ECO: clkbuf_leaf_19_clk_core moves onto the strap at 82.032 um

- repair_design with a 10% slew and capacitance margin, then repair_timing
  with 10 ps of setup and hold margin. Unchanged cells are locked while the
  new and moved ones are legalized.
- Nets on a new, moved or resized cell lose their wires and are routed
  again.

Result
------

=============================== ======================================
step                            result
=============================== ======================================
slack before, extracted         setup +9.1 ps, hold +3.8 ps
slew repair                     13 nets over the limit with 10% margin,
                                19 buffers
hold repair                     25 endpoints, 25 buffers
clock buffers moved             9
nets rerouted                   95, then 72 around a pin without access
detailed routing                793, 49, 36, 2, 2, 0 violations
                                (33 minutes at 6 threads)
slack after, global-route       setup +24.7 ps, hold +12.5 ps
estimates
=============================== ======================================

The finishing stage then wrote the final database, SPEF and GDS, and the
views were written again from it, one corner per session. The LEF is
unchanged (the same 55,008 bytes, no line differs), and the Liberty arcs
moved by about 0.2 ps. Sign-off's judgement of the result is signoff_part_3.

The router stop
---------------

The first attempts stopped in the first round of detailed routing on a pin
that the ECO did not touch::

  [ERROR DRT-1231] Pin u_hash.next_op\[134\]$_DFFE_PP_/SE does not have access point

The flop stands where it stood (x 139.4 um, y 25.1 um) and its nets kept
their wires. Locking every unchanged cell during legalization and finding
access points on the new placement first (``pin_access``) did not change
that. Freeing the wires of every net on a cell within 2 um of a changed cell
(5,925 nets) got through two rounds (11,026, then 765 violations, 60
minutes at 4 threads) and then stopped the same way on another scan flop's
SE pin (u_hash.tail_bank[3]). The stage now reads the pins that the router
names, frees the nets on those cells and their neighbours within 1 um, and
routes again, up to five times. Here one such round (72 nets) was enough.
Why the router loses these access points is not known.

Left open
---------

- The cause of the router's stop on SE pins of untouched scan flops.
- The IR move matches the hotspot; sign-off's ir check on signoff_part_3
  measures its effect.
