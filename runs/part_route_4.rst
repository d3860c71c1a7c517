part_route_4: the partition with the 3-entry own FIFO and the early push
========================================================================

We took the partition of 160d2be (the free-list push at the transfer and the
3-entry own FIFO, before the successor restore of 6fcd43c) through the 1.0
flow to its final database, to see what the new RTL costs before the full
run. A run of the 1.0 RTL was started beside it in a clean clone of 976febb
for comparison. That run was stopped by the kernel in its detailed routing
(signal 9, 18.9 GB) while three other large jobs held the rest of the 47 GB,
so only its stages up to global routing were compared.

========================== ========================= =========================
figure                     1.0 RTL (976febb)         160d2be
========================== ========================= =========================
placed area, utilization   12,990 um2, 54%           12,983 um2, 54%
after the tree             13,182 um2                13,175 um2
setup and hold after CTS   +25.7 ps, +15.0 ps        +25.3 ps, +15.0 ps
area after global routing  13,481 um2, 56%           13,477 um2, 56%
detailed routing, round 1  18,347 violations         18,351 violations
========================== ========================= =========================

The third own-FIFO entry and the kept chain link did not grow the placed
area: synthesis came out 7 um2 smaller, within its noise. The placed
utilization stays inside the check's 53.5 to 54.5%, with about 90 um2 left
under the ceiling. Detailed routing of 160d2be ended its seven rounds at
18,351, 2,426, 1,432, 26, 1, 1 and 0 violations (the router's end-of-round
count, DRT-0199), in 43 minutes at 6 threads with an 18.9 GB peak. The last
progress line of its first round read 12,494 ("Completing 100%"), which
shows the two counts that earlier records mixed.

The ECO, the views and sign-off were not run on this database. The full run
of the final RTL (rate_eco_1) followed.
