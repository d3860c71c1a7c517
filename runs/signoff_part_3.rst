Sign-off partition 3: SIGNOFF PASS
==================================

A full run of the partition after its ECO (part_eco_1), every check, both
modes and every corner, recorded into runs/signoff.csv::

  signoff run signoff/obr_part.toml -j 6 --record

  SIGNOFF PASS obr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is that of part_eco_1 (the routed database of part_route_2 with
the ECO of 49a3a5e), the configuration and pending rows those of this
commit's parent. An earlier run on the same layout (with the pending rows of
d3ac4f0) reported the same items, and failed only on the rows obr_part:ir
and obr_part:electrical, which no longer matched a miss; the rows were
removed and the run was started again.

=============== ========================= =========================
figure          signoff_part_2            signoff_part_3
=============== ========================= =========================
verdict         FAIL (ir), electrical     PASS
                open
setup, func SS  +9.1 ps                   +22.7 ps
setup, func TT  --                        +239.4 ps
setup, func FF  --                        +279.6 ps
hold, func FF   +2.7 ps                   +3.5 ps
hold, func TT   --                        +14.9 ps
hold, func SS   --                        +35.3 ps
shift mode      met                       setup +4.60 ns (SS), hold
                                          the same as func
slew            26 pins over 320 ps       none over
static IR       VDD 0.651%, VSS 0.64%     0.354% (2.48 mV) at worst
                against 0.6%
drc             0 violations              0 violations (49 of 242
                                          windows)
router markers  0                         0
utilization     56%                       56.2%
cells placed    --                        51,930 (49,070 synthesized)
power           39.70 mW                  39.70 mW
clock           --                        latency 0.254 ns (SS), skew
                                          36.6 ps, clock slew 56.8 ps
coverage        100%, 100%                100%, 100%
mutants         29 of 30, 20 of 20        29 of 30, 20 of 20
=============== ========================= =========================

The IR fix is the ECO's move of nine leaf clock buffers from the ends of the
SRAM channels' rows onto the last M5 strap over each row. The slew fix is
repair_design against the extraction, with a 10% margin (19 buffers on 13
nets).

The drc check ran the deck on 49 of the die's 242 windows, as it always
does; the other windows were not checked. The rtl check rests partly on
random runs where synthesis renumbered registers (its own note). The one
mutant survivor is number 25, argued in Verification 1. Hold at FF is
+3.5 ps, less than the 4 to 6 ps that flat timing has read worse than a
block alone on other designs; flat timing (phys_3) gives the figure in
place.
