Simulation 1: four-state RTL simulation and scan shift simulation
==================================================================

Two simulations stand beside the sign-off command: a short four-state
simulation of both levels from RTL in Icarus, and a shift simulation that
flushes every scan chain of the placed netlists. This record gives their first
runs. The four-state target fails on the RTL as it stands, because Icarus
cannot compile it. The scan target passes on the partition and on the top,
with the switched rail on and off.

Four-state simulation
---------------------

``make fourstate`` compiles each level from a copy of its RTL with Icarus 13
(``iverilog -g2012``), the project's SRAM models and behavioural models of the
kit cells that the RTL instantiates (AND2x2, ICGx1, DFFHQNx1 and DFFASRHQNx1).
Each testbench drives every input through reset and samples every control
output on the falling edge of its clock from the first edge after reset:

- partition: ev_credit, own_credit, upd_valid and cfg_ack
- top: feed0_ready to feed3_ready, own_ready, upd0_valid, upd1_valid,
  apb_pready and apb_pslverr

Data outputs are checked in the cycles in which their valid or apb_pready is
1. The partition runs 400 idle cycles through its init sweep and then a little
traffic (BASE and BOOK_SEL writes, register reads, adds, a delete, an execute,
a replace and four own orders). The top runs 400 idle cycles with the switched
group off, powers it up through VENUE_EN and PWR_CTRL, sends two events on
every stream and three own orders, reads registers of venues 0 and 5, and
powers the group down again. A run also fails when too little traffic passed
to judge it.

Icarus stops at the first site in a module, with an assertion in the case of
the node queue::

  rtl/part/obr_node_queue.sv:92: error: A reference to a net or variable (`index') is not allowed in a constant expression.
  rtl/part/obr_node_queue.sv:92: assert: ../elab_lval.cc:868: failed assertion rc
  rtl/top/obr_top.sv:420: error: A reference to a net or variable (`venue') is not allowed in a constant expression.
  FOURSTATE FAIL obr_top: Icarus could not compile the RTL (log in build/fourstate/obr_top/compile.log)

The remaining sites showed up one by one as we rewrote the earlier ones in a
copy. Every one but two is a loop variable that selects the outer dimension of
a packed array followed by a second select:

=============== ==================================================== =================================================
module          construct that Icarus rejects                        rewrite that compiles
=============== ==================================================== =================================================
obr_node_queue  ``entry_data[index][PREV_LSB +: 9] <= ...`` and      form the closed word in a local variable and
                ``entry_data[index][8:0] <= ...``                    write the whole word
obr_book        ``bank_held[bank][index]`` and                       copy ``bank_held[bank]`` and
                ``bank_held_addr[bank][index]``                      ``bank_held_addr[bank]`` to locals first
obr_book        ``refill_node[bank][NODE_W-1:1]``                    ``8'(refill_node[bank] >> 1)``
obr_own         ``slot_seq[slot][SEQ_W-2:0]`` and                    a local copy of ``slot_seq[slot]``
                ``slot_seq[slot][SEQ_W-1]``
obr_apb_core    ``state_q <= acknowledge ? ACKNOWLEDGE : IDLE``      ``state_e'(acknowledge ? ACKNOWLEDGE : IDLE)``
                ("This assignment requires an explicit cast")
obr_top         ``.rst_n((venue < 4 ? rst_taps_west_q :              a ``tap_rst_n`` wire in the loop, assigned
                rst_east_q))`` on the tap, after which Icarus        that expression
                rejects every later port indexed by ``venue``
=============== ==================================================== =================================================

The rewrite is kept as ``sim/fourstate/icarus_rtl.patch`` (about 30 changed
lines in five files) for the RTL's owner to apply. Verilator's lint of the top
gives the same 35 warnings with and without it. Declaring the four arrays as
unpacked also compiles, one line each, but changes what synthesis is given, so
we propose the local copies.

=========================== =========================== =========================================
run                         RTL as it stands            RTL with the rewrite
=========================== =========================== =========================================
obr_part                    fails, does not compile     passes, 1,065 cycles checked
obr_top                     fails, does not compile     passes, 2,232 clk_core and 248 clk_apb
                                                        cycles checked
=========================== =========================== =========================================

With the rewrite (``make fourstate FOURSTATE_PATCH=sim/fourstate/icarus_rtl.patch``)::

  FOURSTATE obr_part: 1065 cycles checked, 11 event and 6 own credits, 7 updates, 4 cfg_ack
  FOURSTATE PASS obr_part
  FOURSTATE obr_top: switched group on, PWR_STATUS 0000ff2b
  FOURSTATE obr_top: 2232 clk_core and 248 clk_apb cycles checked, 9 feed and 4 own transfers, 3 and 1 updates, 10 APB accesses
  FOURSTATE obr_top: switched partitions drove unknowns into their clamps in 549 cycles
  FOURSTATE PASS obr_top

The last top line shows the clamps at work. Until the group is powered up,
u_part_4 to u_part_7 have no clock, so their registers and their credit and
upd_valid pins stay unknown, and none of it reaches an output of the top.

``make fourstate-selftest`` deletes one reset line from a copy of each level's
RTL and passes only if the check then reports an unknown output. With the
rewrite it saw both::

  FOURSTATE obr_part: line '      ev_owed <= '0;' deleted from rtl/part/obr_ingress.sv
  FOURSTATE X 24.464 ns ev_credit = X
  FOURSTATE FAIL obr_part: 257 unknown outputs
  FOURSTATE obr_top: line '      count_q <= '0;' deleted from rtl/top/obr_feed_steer.sv
  FOURSTATE X 48.928 ns feed0_ready = X
  FOURSTATE FAIL obr_top: no feed0_ready within 500 cycles

Without the rewrite the self-test fails too, because nothing compiles.

Scan shift simulation
---------------------

``make scan-sim`` writes Verilog from the placed databases with openroad
(``read_db``, ``write_verilog``), builds the cell models from the kit's TT
Liberty of LVT, RVT and SLVT with Yosys ``read_liberty``, adds models of ICGx1
and the physical cells, which have no function in Liberty, and builds the
simulation with Verilator. The SRAMs use the project's models. A net with two
drivers fails the run, because a two-state simulator would hide it.

Every chain shifts at 10 ns with scan_en = 1, and test_mode = 1 at the top. It
is first filled with zeros for as many cycles as the level has scan flops, and
then gets a marker and a 256-bit pseudo-random pattern, seeded per chain so
that crossed chains differ. SDFHx1 has only QN, so every stage inverts, and
after the fill scan_out must equal the parity of the chain's length. The
marker's delay gives the length, every later cycle must match the pattern, and
the chains of each partition and of the top must together hold every scan
flop of that netlist.

At the top, the switched group is powered up through the APB registers, as the
interface note describes under Power and venue control: PWR_CTRL is written
and PWR_STATUS polled until ON. No register is forced. For the run with
VDD_SW off, pwr_good stays 0 and the group stays OFF with isolation on. Both
clocks shift from one source, since no chain crosses from one clock to the
other. The bench also counts clock edges at the clock pins of u_part_4 to
u_part_7 while shifting, which is what the design review's finding R8 is about.

Results on the partition's and the top's ``3_place.odb``:

========= ========= =============================================== ================== ======== ==============================
level     VDD_SW    chain lengths (flops)                           scan flops found   cycles   result
========= ========= =============================================== ================== ======== ==============================
obr_part            0 to 3: 1744, 1744, 1744, 1741                  6,973 of 6,973     14,202   pass
obr_top   on        every u_part_v as the partition; 32 to 34:      8 x 6,973 and      14,202   pass, 14,202 clock edges at
                    1482, 1482, 1480; 35 (clk_apb): 82              4,526 of 4,526              each switched partition
obr_top   off       0 to 15 and 32 to 35 as above; 16 to 31 read 0  4 x 6,973 and      14,202   pass, no clock edge at
                    in every cycle                                  4,526 of 4,526              u_part_4 to u_part_7
========= ========= =============================================== ================== ======== ==============================

The partition's ``4_cts.odb``, with its clock tree and the repairs after it,
gave the same four lengths and passed as well (156 s to build, 17 s to shift).

From the run with the rail off::

  SCAN obr_top: VDD_SW off, PWR_STATUS 00000050 (state 0, isolation 1, switched clock enable 0)
  SCAN obr_top chain 16: clamped, 0 cycles not 0
  SCAN obr_top chain 35: 82 flops, scan_out 0 after the fill, 0 mismatches
  SCAN obr_top u_part_4: 0 clock edges while shifting
  SCAN PASS obr_top, VDD_SW off

``make scan-sim-selftest`` writes a copy of the partition's netlist in which
the 10th and 20th flops of chain 0 swap their scan inputs. The copy still
shifts cleanly, since the ten flops between them form a loop of their own, and
only the flop count catches it::

  Scan inputs of u_hash.port_wdata\[91\]$_DFFE_PP_ and u_hash.port_wdata\[80\]$_DFFE_PP_ swapped
  SCAN obr_part chain 0: 1734 flops, scan_out 0 after the fill, 0 mismatches
  SCAN FAIL obr_part: the chains hold 6963 flops, the netlist 6973
  scan-sim-selftest: the netlist with swapped scan inputs fails, as it must

A netlist of the floorplan database, before stitching, failed with no marker on
any chain. A chain that we stitched by hand on that database left each
scan_out port buffer driving the port beside the chain's last flop. Verilator
took the last driver and passed, and Icarus showed unknowns, which is why the
run now fails on Verilator's MULTIDRIVEN warning. The flow's own databases
have no such net.

Runtimes
--------

========================================== =============== ================================
target                                     build           simulation
========================================== =============== ================================
``fourstate``, RTL as it stands            fails in 1 s
``fourstate`` with the rewrite             under 2 s       obr_part 1 s, obr_top 9 s
``fourstate-selftest`` with the rewrite                    8 s in all
``scan-sim``, partition                    163 s           13 s
``scan-sim``, top                          729 s           191 s on, 121 s off
``scan-sim-selftest``                      159 s           9 s
========================================== =============== ================================

Verilator builds with -O0 and four jobs. With its default optimization the
partition took 410 s to build and 1.3 s to run.

Open
----

- The four-state target fails until the RTL takes the rewrite above.
- The four-state simulation of the final netlist, with the switched outputs
  forced unknown while clamped, is not built. The RTL run shows only that the
  clamps stop the partitions' own unknowns.
- The scan runs used the placed databases, and the partition's database after
  the clock tree. The routed ``6_final.odb`` of either level did not exist
  yet. ``make scan-sim SCAN_PART_ODB=...
  SCAN_TOP_ODB=...`` runs them once they do, with the clock tree and hold
  buffers on the shift paths.
- The scan simulation is two-state and has no delays, so it shows connection
  and order, not hold on the shift paths, which shift-mode timing covers.
- With the rail on, VENUE_EN stays 0x0F, so venues 4 to 7 are clocked by the
  test enable alone, as in any shift.
- Neither target is run by ``make signoff`` or CI yet.
