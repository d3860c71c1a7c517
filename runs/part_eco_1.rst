Partition ECO 1: slew, hold and the IR hotspot on the routed partition
======================================================================

This pass tried the ECO stage (``make part-eco``, flow/obr_part/eco.tcl) on
the routed partition of signoff_part_2, against sign-off's own extraction of
it (``--only parasitics``), to clear the two misses of that run: 26 pins over
the 320 ps slew limit, and the static drop of 0.651% against 0.6% at
clkbuf_leaf_29. It ran in a separate checkout and build folder, so the
partition that the top uses was not touched. Threads: 4, then 6.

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
nets rerouted                   95
detailed routing                stopped, DRT-1231
=============================== ======================================

Detailed routing stopped in its first round, in every attempt, on a pin
that the ECO did not touch::

  [ERROR DRT-1231] Pin u_hash.next_op\[134\]$_DFFE_PP_/SE does not have access point

The flop stands where it stood (x 139.4 um, y 25.1 um) and its nets kept
their wires. We tried, in turn:

- legalizing with every unchanged cell locked (the first attempt let the
  legalizer move neighbours);
- finding access points on the new placement first (``pin_access``, as the
  flow's routing stage does);
- on the stop, freeing the wires of every net on a cell within 2 um of a
  changed cell (5,925 nets) and routing again. That run took the violations
  from 11,026 to 765 in two rounds (60 minutes at 4 threads) and then
  stopped the same way on another scan flop's SE pin
  (u_hash.tail_bank[3]).

The cause is not found. The ECO therefore produced no database, and the
partition of signoff_part_2 stands for this pass, with its ir and electrical
misses.

Left open
---------

- The router's stop on SE pins of untouched scan flops during an ECO.
  Next: route the ECO's changes in a fresh session from a written database,
  as the flow's routing stage does, or destroy every wire and keep the
  guides.
- The IR move is written and matches the hotspot, but its effect on the
  drop has not been measured.
