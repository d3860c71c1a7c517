rate_eco_1: both levels rebuilt on the 1.1 RTL
==============================================

``make signoff SIGNOFF_CORES=8`` ran in /work/main from an empty build
folder on the content of 1969ba9 (the RTL of 6fcd43c, the top ECO's reset
margin), with the 1.0 flow otherwise unchanged. It is not a release run:
the checkout was a working tree, and two steps were run again by hand after
faults of this machine's load (below).

Partition
---------

Synthesis gave 49,766 cells (49,070 on 1.0) and placement 12,983 um2 of
cells (12,990), 54.1% of the core. Detailed routing ended its seven rounds
at 17,865, 2,291, 1,651, 35, 3, 3 and 0 violations (DRT-0199), in 40 minutes
at 6 threads with a 19.2 GB peak. The ECO read setup -1.8 ps and hold
-0.6 ps on sign-off's extraction, moved 8 leaf clock buffers onto straps,
inserted 8 slew buffers and 13 hold buffers, resized 1 cell, and rerouted
76 nets after DRT-1231 at ``u_own.slot_seq[238]``.

Sign-off passed 28 checks and failed record: the wire length (372,011 um)
lay 3.8% above the 1.0 record, and five new bench figures were not yet in
runs/signoff.csv. The bench figures were recorded with ``--only bench
--record``, and the partition was signed off again with ``--record``.

================== ============================ ============================
figure             1.0 (release_2)              rate_eco_1
================== ============================ ============================
setup, func        +22.8 SS, +239.4 TT,         +13.1 SS, +257.7 TT,
                   +279.7 FF                    +300.6 FF
hold, func         +10.1 FF, +20.7 TT,          +8.3 FF, +18.2 TT,
                   +35.3 SS                     +32.6 SS
setup, shift       +4.604 ns SS                 +4.608 ns SS
static IR          0.354% (VSS)                 0.543% (VSS), 0.329% (VDD)
clock transition   56.8 ps                      59.9 ps (60 allowed)
port skew          16.5 / 16.9 / 17.4 ps        8.8 / 9.6 / 10.3 ps
power              39.70 mW                     39.89 mW
cells              49,070 synthesized,          49,766 synthesized,
                   51,934 placed                52,315 placed
================== ============================ ============================

Setup, hold, IR and clock transition lost margin against 1.0. Each was read
at its path or point; none is fixed yet.

- Setup, +13.1 ps at SS. The worst path runs from a bank queue's held
  address (``g_bank_queue[1].u_queue.held_addr[20]``) through the return
  search's compare and its hit, which selects the newest queued word over
  the SRAM data, into the register that keeps X's word for the link stage
  (``u_book.enter[241]``, a sequence bit). The hit drives about 140 loads through four placement buffers (BUFx5, BUFx5,
  BUFx2, BUFx6f, 0.33 ns between them). The ECO repairs setup to 10 ps
  only, so nothing kept the 22.8 ps of 1.0's placement. A copy of the
  routed partition taken through the same ECO with a 25 ps setup margin
  (in /var/cache, outside the build) resized two cells in place of one,
  and sign-off (``--only parasitics,slack,ir,clocks``) read every figure
  of this table unchanged: +13.1 ps, +8.3 ps, 0.543%, 59.9 ps. The
  margin is a matter of the hit's fanout, not of the ECO's setting. The
  fix we see is in the RTL: the hit of a read can be formed one cycle
  earlier from the compare made at issue, with the queue's changes in the
  cycle between merged in, so that the return cycle starts from a
  register.
- Hold, +8.3 ps at FF, from the level write queue into the L SRAM's write
  data (``u_level_queue.entry_data[39]`` to ``u_l.u_macro/wd_in[39]``):
  the SRAM is clocked 57 ps after the register and asks 50 ps of hold.
  The ECO repaired to 10 ps on its own estimate, which read 1.7 ps more
  than sign-off's extraction here.
- IR, 0.543% on VSS at ``_68950_`` (105.1, 25.65 um), a cluster of logic at
  the start of a row segment beside the L SRAM's halo. The VSS strap at
  x = 103.38 to 103.50 um lies just west of the row, which begins at
  103.52 um, so it cannot drop a via onto the rail, and these cells draw
  their current along M1 from the strap at 108.84 um. We read the strap
  and cell places from the database; the vias were not listed. The grid is
  that of 1.0, whose placement put less current there (0.354%).
- Clock transition, 59.9 ps at a bank queue register's clock pin, against
  60 ps.

Top
---

The top's flow ran on the partition's new views beside the partition's
sign-off. Detailed routing ended its seven rounds at 11,498, 1,750, 990,
29, 8, 2 and 0 violations (DRT-0199). Its ECO was stopped by the kernel in
its detailed routing (exit 137) while a copy of the partition's ECO and a
partition sign-off ran beside it, so it was run again alone with ``make
top-eco`` on the unchanged routed database. The second run read setup
+29.9 ps and hold -44.8 ps on sign-off's extraction before repair, moved
12 clock buffers at row ends onto straps, inserted 56 slew buffers and 32
hold buffers, resized 56 cells (49 Vt swaps), cleared the wires of 316 nets
and routed them in six rounds (2,750, 105, 75, 3, 3, 0). The new margin at
the partitions' rst_n pins found no pin under 20 ps against the views, so it
added no cell there.

The top's sign-off run on this layout (``signoff run signoff/obr_top.toml
-j 10``, started 14:38 UTC) failed one check by the time this record was
written: electrical, with one pin over the slew limit in func and shift at
SS, u_part_3/ev_data[37] at 321.5 ps against 320. Lock, size, structure,
placement, design, crossings, equiv, parasitics, slack (42 items, timed on
the partition views), corners, rtl, grid, bench, gatesim, clocks,
constrained, exceptions, sdc, macros, coverage, power, lvs, ir, routing and
mutants had passed; drc and the checks after it were still running. Both
slew misses stand in signoff/pending; a second ECO round is the fix. Flat
timing, the project's own checks, ``make handoff`` and the release bars
(``--release``) were not run on this build in this session, so the flat
hold at the partitions' reset registers has no new figure yet.

What was not kept
-----------------

The partition's sign-off passes, but its setup, hold, IR and clock
transition margins are below 1.0's, and signoff/pending lists them
(part_margins). The setup and IR causes need a change of the RTL or of the
partition's grid and another full rebuild of both levels. Release 1.1 was
not tagged.
