Sign-off top 8: the layout of top_route_8 after its second ECO round
====================================================================

``signoff run signoff/obr_top.toml -j 8 --record`` ran on the layout of
top_route_8 (flows of 13cd7e9, the ECO of 5c0ea05, partition views of
signoff_part_5) in the project's own folder. Its machine was replaced
before the run's verdict was read, and its report and log went with it.
What is recorded here is what its progress lines showed while it ran, and
the figures its record step wrote into runs/signoff.csv; the verdict
itself is not known.

Checks seen to pass in the progress lines: lock, size, placement,
structure, design, parasitics, electrical (13 of 13), crossings, slack (42
of 42), corners, grid, equiv, bench, constrained, clocks (16 of 16),
exceptions, sdc, rtl, gatesim, coverage, macros, power, lvs, ir (3 of 3),
routing and mutants. drc, levels and goals had not reported when they were
last read. runs/signoff.csv was rewritten by the record step, so the run
reached its end; whether drc, levels and goals passed was not seen.

================== ================ ======================================
figure             signoff_top_7    signoff_top_8 (runs/signoff.csv)
================== ================ ======================================
setup, func SS     +12.4 ps         +15.2 ps
hold, func FF      +8.0 ps          +9.9 ps
cell area          4,046.43 um2     4,097.05 um2
power              332.23 mW        332.14 mW
wire length        850,754 um       852,776 um
electrical         177 clamp pins   passes
ir                 1.90 to 1.99%    passes
================== ================ ======================================

The sign-off of this layout is not claimed. The release run (a clean
checkout under ``make signoff``) rebuilds both levels and decides.
