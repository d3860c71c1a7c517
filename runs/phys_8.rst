Project checks 8: the project's own checks on top_route_8
=========================================================

The project's own checks ran on the layout of top_route_8 after its second
ECO round, with the partition of part_eco_1 and the sign-off extraction of
that layout, in the project's own folder (``make phys PHYS_OUT=build/phys8``,
``make netsim``, ``make scan-sim``). Their logs went with the machine, which
was replaced; the figures below are those read from the logs while it ran.

========================== =====================================
check                      result
========================== =====================================
utilization, partition     54.13% placed
SLVT share                 partition 7.90%, top 0.00% of 29,549
                           cells, chip 7.37%
top clock, clk_core        0.889 to 1.025 ns at SS (136 ps of
                           spread, no budget; 72 ps in phys_7),
                           0.529 to 0.620 ns at FF
IR at 1.25 times peak      partition 0.420%; top VDD 1.404%
                           (1.123% at the workload), VDD_SW
                           1.763% (1.411%); each within the
                           top's 2.25%
scan flush, placed top     passes with VDD_SW on and off
scan flush, routed top     passes
netsim                     passes (netsim_4)
flat timing                not run: it was to follow the sign-off
                           run, and the machine was replaced first
========================== =====================================

The VDD figure closes the own check that phys_7 missed (2.493%), so the
row top_ir_vdd leaves signoff/pending. The release run repeats every check.
