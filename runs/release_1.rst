Release 1: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_CORES=8`` ran on a fresh clone of 29d34d2 with an
empty build folder, on a new machine (the build folder of every earlier run
was lost with the old one). Before the top's half began, the clone was
brought to 29c26b2, whose only flow change is in the top's tree stage
(below), and then to a4102ea, which changes mk/signoff.mk; the running make
had read the older makefile, so its steps ran one after the other. The
partition's files are the same at all three commits.

Partition half
--------------

The partition half took 3 hours 56 minutes beside a derisking run of the
top and CI. Its ECO stage met a pin without access (DRT-1231) in the first
detailed routing and routed again with the 72 nets around it cleared, as
the stage is written to do. Sign-off's verdict::

  SIGNOFF PASS obr_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

========================= ================ ================
figure                    signoff_part_6   release_1
========================= ================ ================
setup, func SS            +22.8 ps         +22.8 ps
hold, func FF             +10.1 ps         +10.1 ps
power                     39.70 mW         39.704 mW
wire length               358,342 um       358,340 um
cell area                 --               7,078.6 um2
synthesized cells         49,070           49,070
drc                       0, 49 windows    0, 49 windows
========================= ================ ================

The record check compared 22 figures with runs/signoff.csv and passed.
``signoff run signoff/obr_part.toml --release -j 6`` then ran in the
project's folder on the same build, with the locked files beside it::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS obr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run needs the top's layout and has not run.

Top half
--------

A derisking run of the top over the partition's placement views stopped at
the tree stage with EST-0104 (inconsistent parasitics state): the far-sink
step of 5c0ea05 called insert_buffer before any parasitics had been
estimated. 29c26b2 moves the step after estimate_parasitics, and the same
run then finished the tree stage with two sinks buffered.

In the release run the top's tree stage buffered one far sink
(g_feed[0].u_feed_steer.read_pointer_q, 66 um from its leaf) and brought
the port branch to 9.0 ps before the mean at the slow corner. Global routing
ended with no overflow on any layer (30,232 nets, 916,990 um). Detailed
routing went through 11,168, 1,839, 1,090, 17, 2, 1, 1 and 0 violations
in eight rounds, 94 minutes at 8 threads beside the partition's
release run. The finishing stage was running when this record was written;
the top's ECO, its sign-off run, its release run and the project's own
checks had not started. No verdict of the top comes from this run yet.
