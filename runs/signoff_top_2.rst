Sign-off top 2: the rebuilt top, stopped before its verdict
============================================================

A full run of ``signoff run signoff/obr_top.toml -j 6 --record`` on the
layout of top_route_3 (configuration and pending rows of d40c0b4). It was stopped
after 25 checks, because the partition's sign-off run, whose power the
top's power and ir checks take for each partition, was being run again in
the same folder at the time: the top's IR figures of this run therefore
leave the partitions' load out and are not used. Every other figure below
stands for the layout of top_route_3.

=========== ======== =========================================================
check       result   figure
=========== ======== =========================================================
lock, size, PASS
design,
placement,
grid, rtl,
equiv,
parasitics,
corners,
coverage,
bench,
constrained,
exceptions,
sdc,
gatesim
structure   PASS     51 unread inputs listed; only the stale pending row failed
crossings   PASS     pwr_good and APB handshake synchronizers, the qualified
                     APB data, both resets and scan_in (static, func) listed;
                     only the stale pending row failed
macros      PASS     the partition's LEF is the one the top was made with; only
                     the stale pending row failed
routing     PASS     no marker, no open or short; only the stale pending row
                     failed
electrical  open     191 pins over 320 ps at SS (16 at TT, 9 at FF), worst
                     wire17523/A 765 ps; scan_in[35] meets a scan flop with no
                     port buffer
slack       open     setup -36.0 ps (func SS, 7 endpoints, TNS -0.113 ns) from
                     feed0_data into the feed 0 skid entries; output setup
                     -18.3 ps at upd0_data[2]; hold -49.1 ps (FF, 105
                     endpoints, TNS -0.862 ns) and -25.7 ps (TT) on scan
                     inputs of merge 0's entries, in func and shift
clocks      open     port skew up to 73.8 ps against 55.6 (253 of 1,204 port
                     registers, merge 0's outputs late); clock transition
                     67 ps against 60 on one pin at TT
lvs         open     no short; 3,800 n-wells reach no tap, at the east
                     partitions' positions
ir          --       not usable (see above)
power       --       not usable (see above)
=========== ======== =========================================================

Not reached when stopped: mutants, drc, levels, goals, record.

Against signoff_top_1: setup from -161 ps on 611 endpoints to -36 ps on 7,
hold from -60 ps to -49 ps, slew from 404 pins to 191, clock transition
from 68 pins at up to 143 ps to one pin at 67 ps, and the router's 3,057
violations and 228 shorts to none. Port skew is worse (253 registers against
25): merge 0 now stands 90 to 180 um from the west edge, and its output
registers are clocked about 74 ps after the mean.
