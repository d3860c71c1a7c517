Physical checks 1: utilization, SLVT, clock latency, IR drop and flat timing
============================================================================

Sign-off does not measure the partition's utilization, the SLVT share, the
clock latency per sink, the IR drop at 1.25 times peak load or timing across
the hierarchy, so we wrote our own checks for them (``make phys-util``,
``phys-slvt``, ``phys-clock``, ``phys-ir``, ``flat-timing``, and
``phys-activity-part`` and ``phys-activity-top`` for the IR check's activity).
Each prints one PASS or FAIL line per figure, and a missing database, SPEF,
view or activity file is a failure. ``make phys-selftest`` writes a bad copy
of each input and passes only if every check fails on it.

No routed database existed at either level while the checks were written.
The partition had a placed and a clock tree database, the top a placed one
(its clock tree step stopped). Every figure below therefore comes from
placement or clock tree databases with parasitics estimated from placement,
and none is a sign-off figure. The default targets read the final databases
and fail until they exist.

Limits and how they are judged
------------------------------

- Utilization: the specification gives 54%, counted as cells, taps and
  macros over the core (the plan, Floorplan). It is stated to the whole
  percent, so 53.5% up to 54.5% meets it. One row more or less on the 2:1
  outline moves the figure by about 0.27 points, so the window can always be
  reached. The check reads the placed database by default, because the plan
  sizes the outline as placed. It also prints cells and taps over the core
  less the macros. Fill and decap cells are left out.
- SLVT: at most 32% of the cells, judged by count, with the area share
  printed. Fill, decap and tap cells are left out. The chip figure counts the
  top and each copy of the partition that it holds.
- Clock: the specification states no latency or skew budget, so the check
  only requires that every register and macro clock pin has a clock arrival,
  and prints the late arrival of the rising edge (with the SDC's derates and
  the driving cell at clk_core) per sink kind and corner. At the top, each
  partition's insertion is taken from the clock tree arcs of its view.
- IR: 3% per rail at 1.25 times peak load, of which 0.75% is the
  partition's and 2.25% the top's (the plan, Power). Drop is linear in load,
  so the check multiplies the drop at the workload by 1.25. Power is taken
  at the typical corner, 0.7 V, from the workload's SAIF. Each SRAM's power
  is raised by the specification's 1.5 or 1.0 mW, as sign-off does, and each
  partition at the top carries the power of the partition's own run. The
  partition is fed over its M6 straps, the top at the bump map's points.
- Flat timing: setup and hold slack of at least zero in func and shift at SS
  and FF, one sta session each. The top's SDC derates the partitions by 10%
  as views. That derate is set back to 5% for their cells, and the SRAMs keep
  their 10%, as in the partition's own SDC.

Results on the present databases
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - database
     - figure
     - verdict
   * - utilization
     - partition, placed
     - 54.22% (37.85% of the core less macros)
     - PASS
   * - utilization
     - partition, clock tree
     - 56.03% (40.31%)
     - FAIL, not the stage the plan sizes
   * - SLVT
     - partition, clock tree
     - 8.12% of 51,281 cells (6.55% of area)
     - PASS
   * - SLVT
     - top, placed
     - 0.00% of 22,493 cells
     - PASS
   * - SLVT
     - chip (top and 8 partitions)
     - 7.70% of 432,741 cells
     - PASS
   * - clock, SS
     - partition, clock tree
     - registers 0.275 to 0.384 ns (skew 109 ps), SRAMs 0.319 to 0.356 ns
     - FAIL, no SPEF
   * - clock, FF
     - partition, clock tree
     - registers 0.171 to 0.275 ns (skew 104 ps), SRAMs 0.209 to 0.245 ns
     - FAIL, no SPEF
   * - IR, VDD
     - partition, clock tree
     - 39.8 mW, 0.588% (4.1 mV), 0.735% at 1.25 times
     - FAIL, no SPEF (within 0.75%)
   * - IR, VDD_SW
     - top, placed
     - 4 x 39.8 mW, 3.10% (21.7 mV), 3.87% at 1.25 times
     - FAIL, over 2.25%
   * - IR, VDD
     - top, placed
     - 14.22%, 17.77% at 1.25 times
     - FAIL, no clock tree at the top
   * - flat timing
     - final netlists
     - inputs missing
     - FAIL

The partition's view gives 0.190 to 0.254 ns of insertion at SS and 0.125 to
0.180 ns at FF. Those views were written from the clock tree database.

The top's VDD_SW figure rests on the partitions' power from the clock tree
database and on the abstract's supply pins, so it is an estimate, but it is
already above the top's share. Its VDD figure is dominated by the top's flops,
which have no clock tree yet (see below).

Activity
--------

Verilator takes no UDP tables, so the kit's sequential models cannot be
used. The activity runs take the kit's combinational models for every
threshold voltage and the project's own behavioural models of the
sequential cells, written by ``scripts/phys/seq_models.tcl`` into the build
folder. A wrapper around the bench dumps SAIF while the bench's measured
window is open. The partition's netlist run opened the window at 1823.7 ns
and closed it at 7147.9 ns, the same times as the bench on RTL. The top's
run (top netlist, partitions as RTL) gave 5818.5 to 10326.6 ns against 5808.5
to 10317.7 ns on RTL.

Three faults of the dump were found and fixed:

- Verilator counts the SAIF duration from time zero but the toggles from the
  dump's start, which understated activity by a quarter in the partition's
  run. The recipe sets the duration to the window's length.
- The top's dump starts with the package ``obr_pkg`` as a top instance of
  its own, and read_saif stopped on it (``STA-0169 ... line 269``). The recipe
  keeps only the bench's instance.
- Verilator leaves out signals whose names begin with an underscore, which
  are most of a synthesized netlist's nets. The first partition dump
  annotated 42,231 pins, and the rest took activity propagated by the timer.
  That read 44.0 mW and a drop of 7.23% (9.04% at 1.25 times), all of it in
  a cluster of XOR2 and XNOR2 cells near x = 68 um, y = 19.4 um at 30 to
  75 uW each::

    Instance,Terminal,Layer,X location,Y location,Voltage
    _50806_,VDD,M1,68.4990,19.4400,0.649394
    _50691_,VDD,M1,69.3630,19.4400,0.650501

  The grid there has its M1 to M5 via stacks every 5.4 um like the rest, so
  we looked at the power instead. With ``--trace-underscore`` every one of
  190,251 pins is annotated, the partition reads 39.8 mW and the drop falls
  to 0.588%. The IR check now fails when the activity covers less than 95%
  of the pins, the share that sign-off asks of its own power figure.

Self-test
---------

``make phys-selftest`` was run on the placed and clock tree databases and the
partition's activity, and each check failed on its bad input::

  FAIL utilization 40.43% cells, taps and macros over the core (19.13% of the core less macros), outside 53.5% to 54.5%
  FAIL slvt partition 100.00% of 47520 cells (100.00% of cell area), above 32%
  FAIL clock slow: 1 clock pins without a clock arrival, first _90852_/CLK
  FAIL ir VDD 90.172% (631.2 mV) at the workload, 112.715% at 1.25 times, over the budget of 0.75%
  FAIL ir: the activity covers 26.2% of the pins, below 95%
  FAIL flat func slow: FLAT_PART_NETLIST build/phys/selftest/missing.v does not exist

The bad inputs are every other standard cell removed, every cell swapped to
its SLVT twin, one register's clock pin disconnected, a single feed point
(``tests/cases/phys_one_feed.toml``), the activity without the nets and
cells that synthesis named, and a missing partition netlist.

Flat timing on placed netlists
------------------------------

With netlists written from the placed top and the partition's clock tree
database (``make flat-placed-netlists``) and no parasitics, sta linked
432,789 instances and took about 2.3 minutes a session. The slack only shows
that the top has no clock tree yet, for example at FF in func::

  max: worst endpoint in the top         -3155.3 ps at own_ready
  min: worst endpoint in the partitions  -3500.8 ps at u_part_0/u_cfg.book_data[87]$_SDFFCE_PN0P_/SI
  min: worst endpoint in the top         -3527.9 ps at g_feed[2].u_feed_steer.entry_q[1][75]$_SDFFCE_PN0P_/SI

The top's SDC applies without a warning to the flat netlist. Its
``get_cells {u_part_*}`` also matches 192 tie cells named after the
partitions, which carry no timing arc, so the derate on them changes
nothing.

Not run
-------

- Any check on a routed database with extracted parasitics, at either
  level. The clock and IR checks have not yet read a SPEF, and flat timing
  has not read one with ``-path``.
- The clock check at the top on a database with a clock tree. It ran on the
  placed top only to try its partition and clk_apb sinks, and read 12 to
  37 ns of latency on the unbuffered clock net, which means nothing.
- The SLVT figure at the top after repair, and the chip figure with it.
