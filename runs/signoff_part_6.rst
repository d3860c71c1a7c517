Sign-off partition 6: the partition from a clean checkout of 2bd177a
====================================================================

``make signoff`` ran on a fresh clone of 2bd177a in its own folder, with
an empty build folder and ``SIGNOFF_CORES=8``. Its partition half ran to
the end and was stopped as the top's synthesis began, because the top's
flow changed in the next commit::

  make signoff SIGNOFF_CORES=8
    make part-final                     (4 threads, 6 for routing)
    signoff run signoff/obr_part.toml -j 8 --only parasitics --out build/signoff/part_eco
    make part-eco PART_ECO_PARASITICS=build/signoff/part_eco/parasitics
    make part-abstract PART_ABSTRACT_SOURCE=6_final
    signoff run signoff/obr_part.toml -j 8

  SIGNOFF PASS obr_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

lock is not applicable here because a clone outside the project's own
folder has no locked files beside it to compare; the copies in signoff/
are the locked ones.

Synthesis to the end of detailed routing took 67 minutes (detailed
routing 43 minutes at 6 threads, beside two top runs), and the whole
partition half, with the ECO, the views and sign-off, 2 hours 3 minutes. Detailed routing went through 18,347, 2,322, 1,751, 32, 4, 4 and
0 violations, as in part_route_2 and signoff_part_4. The ECO stage now
runs the script of cd674c1, which reads the SDC again after the extraction
and estimates changed nets from placement. It repaired a slightly different
set of nets from part_eco_1 and routed through 807, 49, 39, 2, 2 and 0
violations (793, 49, 36, 2, 2 and 0 in part_eco_1).

=================== ================ ================
figure              signoff_part_5   signoff_part_6
=================== ================ ================
verdict             PASS, 28 checks  PASS, 28 checks
setup, func SS      +22.7 ps         +22.8 ps
hold, func FF       +3.5 ps          +10.1 ps
hold, func TT       +14.9 ps         +20.7 ps
port skew, SS       17.4 ps          17.4 ps
static IR           0.354%           0.354% (VSS, 2.48 mV)
drc                 0, 49 windows    0, 49 windows
placed cells        51,930           51,934
power               39.70 mW         39.70 mW
wire length         358,336 um       358,342 um
=================== ================ ================

The record check compared 22 figures with runs/signoff.csv and passed.

The top runs of this session (top_route_8) use the views of signoff_part_5,
written from part_eco_1's layout, not this partition's. The two differ only
in the ECO's last hold cells. A release run of ``make signoff`` builds the
top on this partition's views; that top half has not been run.
