Sign-off top 3: the rebuilt top, stopped with the machine
=========================================================

A full run of the top on the layout of top_route_3, with the partition of
part_eco_1 and its signed-off run (signoff_part_3) in place, recorded into
runs/signoff.csv::

  signoff run signoff/obr_top.toml -j 6 --record

The configuration and pending rows are those of 2f197e6.

The run has no verdict. The machine it ran on was shut down while drc had
checked about 77 of its 540 windows (no marker in those); mutants, levels,
goals and the record were not reached, and no row went to runs/signoff.csv.
The build folder was lost with the machine. The figures below are those the
run printed before it stopped; they equal those of signoff_top_2 for every
check that both reached, and ir and power are valid here, since the
partition's sign-off folder was not touched during this run.

=========== ======== =========================================================
check       result   figure
=========== ======== =========================================================
lock, size, PASS
design,
structure,
crossings,
placement,
grid,
equiv, rtl,
bench,
macros,
parasitics,
corners,
coverage,
power,
exceptions,
constrained,
sdc,
routing,
gatesim
electrical  open     191 pins over 320 ps at SS (16 at TT, 9 at FF), worst
                     wire17523/A 765 ps; scan_in[35] meets a scan flop with no
                     port buffer
slack       open     setup -36.0 ps (func SS, 7 endpoints, TNS -0.113 ns),
                     feed0_data[69] into g_feed[0]'s skid entries; output setup
                     -18.3 ps at upd0_data[2]; hold -49.1 ps (FF, 105
                     endpoints, TNS -0.862 ns) and -25.7 ps (TT, 9 endpoints)
                     from merge 0's entries into the next entry's scan input,
                     func and shift
clocks      open     port skew 73.8 ps (SS), 69.1 (TT), 65.4 (FF) against
                     55.6, on 253, 237 and 222 of 1,204 port registers, merge
                     0's output registers late; clock transition 67 ps against
                     60 at one pin at TT (g_venue_seq[3]'s clock enable)
lvs         open     no short; 3,800 n-wells reach no tap, at the east
                     partitions' positions
ir          open     VDD_SW 3.26% (22.8 mV at u_part_5), VDD 2.97% (20.8 mV at
                     u_part_1), VSS 3.41% (23.9 mV at u_part_4) against 1.8%,
                     each partition drawing the 39.7 mW of its own run
drc         --       not finished (about 77 of 540 windows, no marker)
mutants,    --       not reached
levels,
goals
=========== ======== =========================================================

The top's IR figures equal those of signoff_top_1 to the tenth of a mV: the
grid is unchanged, and top_ir_2 shows that the partitions' own M6 pins and
the top's M8 carry most of the drop in sign-off's model. The slack and slew
misses are what the ECO stage repairs on estimates (top_route_3); its
routing has not been completed.
