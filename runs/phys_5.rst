Physical checks 5: the project's own scripts on the top after its ECO
======================================================================

The project's own checks on the partition of signoff_part_4 and the top of
top_route_5 after its ECO stage, as in mk/phys.mk, mk/scan_sim.mk and
mk/fourstate.mk, with ``PHYS_OUT=build/phys5``. ``make phys`` stops at its
first failing target, which was the top's IR, so flat timing was run after
it on its own, reading the top's netlist and extraction from sign-off's
timing run on the ECO layout (build/signoff/top_eco_timing) and the
partition's from signoff_part_4.

======================= ===================================== ======== ===========
check                   result                                verdict  limit
======================= ===================================== ======== ===========
partition utilization   54.13% placed                         PASS     53.5% to
                                                                       54.5%
SLVT share              partition 7.90%, top 0.00%, chip      PASS     32% of
                        7.39% of 443,639 cells                         cells
partition clock         0.255 to 0.296 ns at SS (41 ps),      PASS     none
                        0.152 to 0.192 ns at FF (40 ps)                stated
top clock               clk_core 0.881 to 0.962 ns at SS      PASS     none
                        (81 ps), 0.509 to 0.583 ns at FF               stated
                        (74 ps); clk_apb 28 ps at SS
partition IR (VDD)      0.336% at the workload, 0.420% at     PASS     0.75%
                        1.25 times
top IR                  VDD 2.346% at the workload, 2.933%    FAIL     2.25%
                        at 1.25 times; VDD_SW 1.930%, 2.412%
                        at 1.25 times (329.6 mW)
scan flush              partition, and the top with VDD_SW    PASS     --
                        on and with it off
four-state, RTL         obr_part and obr_top                  PASS     --
======================= ===================================== ======== ===========

The top's clock skew fell from 158 to 81 ps at SS against phys_4, with the
port registers on a branch of their own (top_route_5). The top's IR at 1.25
times peak fell from 3.553% (VDD) and 3.827% (VDD_SW) with the grid of
top_ir_3.

Flat timing
-----------

======== ======== ============================================ =======================================
mode     corner   setup                                        hold
======== ======== ============================================ =======================================
func     slow     -130.6 ps at u_part_5/u_cfg.wdata_q[22],     +35.3 ps
                  TNS -390.9 ps; the top's own paths +11.9 ps
func     fast     met                                          +10.1 ps (partitions), +14.4 ps (top)
shift    slow     met                                          +35.3 ps
shift    fast     met                                          +10.1 ps
======== ======== ============================================ =======================================

Flat hold now meets everywhere: phys_4's misses at u_part_2's reset register
(-27.7 ps) and at g_venue[4]'s east return register (-1.2 ps) are gone. The
setup miss runs from u_stage_3.stage_out[22], clocked 950 ps after the edge
at SS, over 875 ps of spine and partition input to u_part_5's configuration
write data register, which the partition clocks at 757 ps. The top's own
timing of that path against the partition's view met, so the view and the
flat path disagree by about 130 ps on the partition's configuration inputs,
the same kind of gap as phys_4's miss into u_part_7's event inputs
(-37.5 ps then). The partition's input budgets and the way its views are
written are the cause to settle; the partition's next build changes both.

Not run here
------------

- The four-state simulation of the final netlists failed on this top
  netlist at first, through the bench's unknown SRAM read words, and passed
  once the bench gave them a value (netsim_2).
- The self-tests (phys-selftest, scan-sim-selftest, fourstate-selftest) were
  not run again on these layouts; they last ran in phys_4.
