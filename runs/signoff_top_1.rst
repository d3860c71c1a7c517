Sign-off, top 1: the first full run
===================================

The first full ``signoff run`` of obr_top, on the layout of top_route_2 (RTL
bd8dfdf), with the partition's final views and GDS from part_route_2::

  signoff run signoff/obr_top.toml -j 12 --record --out build/signoff/obr_top

The function checks also ran on their own first, with the same result
(build/signoff/obr_top_function: lock, design, bench, coverage and mutants
pass). The top's synthesized netlist was rebuilt by mistake while the run
was starting (a `make top-place-image` re-synthesized the top against the
final views); the RTL and the flow were unchanged, and equiv, which compares
the final netlist with that synthesized netlist, passes.

Checks that finished
--------------------

============ ======== ===================================================
check        result   figure or note
============ ======== ===================================================
lock         PASS
design       PASS
size         PASS
bench        PASS     event interval 4.00, own-order latency 15 cycles
coverage     PASS     lines 99.94% (1,727 of 1,728), branches 99.46% (741 of 745)
mutants      PASS     27 of 30 and 17 of 20; survivors 14, 19, 25 (all) and 97, 105, 109 (control)
gatesim      PASS     16 of 16
equiv        PASS
rtl          PASS
placement    PASS
grid         PASS     9 of 9
parasitics   PASS
corners      PASS
power        PASS
exceptions   PASS
sdc          PASS
structure    FAIL     51 unread inputs not listed under [[allow]] (APB byte-address bits, reserved fields)
crossings    FAIL     659 crossings with no [[crossing]] entry
electrical   FAIL     404 pins at SS over the 320 ps slew limit (worst 1.032 ns); scan_in[35] has no port buffer
slack        FAIL     setup -161 ps (func, SS) from u_rst_west into merge 0, 611 endpoints; hold -36 ps (func, FF) at own_ready from own_valid; hold -60 ps (shift, SS) at u_apb_slave.pready/SI from scan_in[35]
macros       FAIL     the partition's final LEF differs from the tree-stage LEF the top was built with (obstructions)
clocks       FAIL     port skew 58.6 ps against 55.6 on 25 of 1,204 port registers; clock transition up to 143 ps at TT on 68 pins
constrained  FAIL     clk_core to clk_apb into u_apb_slave.pready/SI has no bound (scan_in[35] is budgeted against clk_core)
ir           FAIL     VDD_SW 3.26%, VDD 2.97%, VSS 3.41% against 1.8%, worst over the north partitions
routing      FAIL     4 of 32 items; cut spacing on V2 to V5 and the rest of the 3,057 router violations, most at the west pins
lvs          FAIL     228 shorts, most between feed or update pins and their neighbours at the west edge; 3,800 n-wells reach no tap
============ ======== ===================================================

Not finished when the session's runs ended, so the run has no verdict: drc,
levels, goals and record. The top's row in runs/signoff.csv is therefore not
written.

Mutant survivors 19 and 25 are new to the top's draw. Both are equivalent:

- 19, the feed buffer's data registers without reset: the write, read and
  count registers still reset, so a head is only presented after it has
  been written, and the partition loads ev_data only with ev_valid.
- 25, the east regional reset copy clocked on the falling edge: after a
  rst_core_n reset every east venue is held (the sequencers start in OFF
  with their holds set), so the registers that leave reset one edge early
  load their reset values, except merge 1's owed count, which reaches the
  same value one edge later and is not observable while no east venue is
  ready.

A netlist simulation of each mutant against the design, with traces,
matched at every top port in all eight tests.

The project's own scripts on the same layouts are in Physical checks 2.
