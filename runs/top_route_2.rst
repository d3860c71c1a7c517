Top route 2: routed to GDS
==========================

This run takes the top from synthesis to GDS on the frozen RTL (bd8dfdf)
with the flows of 98459ea and later. The partitions are placed from the
views of the second partition run's clock tree stage
(``PART_ABSTRACT_SOURCE = 4_cts``, written from build/obr_part_next while
that run was routing); sign-off then times the top with the partition's final
views. Threads: 4, and 6 for detailed routing and finishing.

What changed
------------

- RTL: the credits and configuration answers of venues 4 to 7 pass a return
  register beside each east tap and go from there straight to return stage 2
  (review findings E1 and E2). The one-cycle path from a partition's cfg_ack
  through the clamp, the tap and the four-venue OR is gone.
- Synthesis keeps register names and encodings (``-nofsm``, no implicit
  memories), so that sign-off's rtl check can pair the registers.
- The flow SDC leaves scan_en free, so that repair buffers it.
- Anchors: the registers of each stage are spread over their span's width;
  the west span takes merge 0, the upd1 port register and the input buffers
  over 80 um; stages 2 and 3 and the return stages use only the rows beside
  the corridor. Each partition's clock gate is placed next to the
  partition's clock pin.
- Clock tree: clusters of at most 20 sinks within 25 um, balanced levels.
- Global routing takes twenty rounds, detailed routing three.

Placement and clock tree
------------------------

::

  [INFO FLW-0914] Anchored 1841 registers of u_merge_0.* u_upd1_port.* g_feed*.u_feed_steer.entry_q* u_own_steer.entry_q*.
  [INFO FLW-0914] Anchored 465 registers of u_stage_2.* u_return_2.*.
  [INFO FLW-0916] Clock gate of venue 5 at 810.05 172.53, beside the pin at 810.54 175.04.
  Scan: 4608 flops replaced by SDFH, 96 sequential cells left plain
  worst slack max 20.4
  worst slack min -66.3
  tns max 0.0

Setup is met with the 20 ps margin of the flow after the tree; the 192 ps
miss of top_route_1 in u_return_3 is gone. Hold repair at the tree stage
stopped at -66.3 ps (``RSZ-0064``, 91 buffers), with
``u_own_steer.own_ready`` last, a path from the own_valid input port. We did
not find out why repair left it. Global routing runs no repair at the top
(``SKIP_INCREMENTAL_REPAIR``), so the hold misses go to the ECO stage and to
sign-off.

A trial of the tree settings on the placed database of the previous views
gave:

================================== ================ ======================
tree settings                      setup, hold       hold buffers
================================== ================ ======================
clusters by capacitance (before)   +20.1, -59.0 ps   142, repair stopped
20 sinks, 25 um, balanced levels   +20.2, +15.0 ps   920
================================== ================ ======================

With the old settings, leaf buffers drove registers up to 113 um apart, and
two merge 0 registers within the 60 um west span were clocked 257 ps apart at FF.

Global routing
--------------

No overflow, against 695 in top_route_1::

  Total         11122978       1564621           14.07%             0 /  0 /  0

Of top_route_1's overflow, 439 gcells lay beside the keep-out: stage 2 and
stage 3 registers on rows level with the keep-out, whose crossings were
routed over the south partitions, where the views leave no track. The rest
lay at the west pins, where 4,249 cells stood in the first 25 um of the
spine because the anchors packed merge 0 against the span's west end.

Detailed routing and GDS
------------------------

A first attempt, bounded at fifteen and then three rounds at 6 threads, was
stopped in its first round (2,284 violations at 10% of it) to fit the session.
The pass that landed ran two rounds at 9 threads (``DETAILED_ROUTE_END_ITERATION
= 1``, iterations 0 and 1)::

  [INFO DRT-0199]   Number of violations = 12755.
  [INFO DRT-0199]   Number of violations = 3057.
  Took 3966 seconds: detailed_route ... -droute_end_iter 1

Of the 3,057 violations left, 2,532 lie within 100 um of the west edge
between y = 120 and 160 um, at the feed, own-order and update pins
(end-of-line keep-out 1,590, shorts 440, end-of-line spacing 366, metal
spacing 350, cut spacing 183; M2 1,442, M3 769, M4 586). The pins stand
82 nm apart along the edge, alternating between M4 and M6, and the router
cannot reach them all with legal vias. The finishing stage wrote the final
database, SPEF and GDS; its IR report was stopped after the database was
written, and the GDS was merged by hand with ``do-gds`` on it. The partition's
GDS is merged into the top's (``ADDITIONAL_GDS``).

============================ ============== ==============
figure                       top_route_1    top_route_2
============================ ============== ==============
setup after the tree (est.)  -192.2 ps      +20.4 ps
hold after the tree (est.)   +15.0 ps       -66.3 ps
global route overflow        695            0
detailed route violations    817 (stopped)  3,057 (2 rounds)
scan flops                   4,510          4,608
GDS                          no             yes
============================ ============== ==============

Left open
---------

- The west pins: spread them over more of the edge or more layers, so that
  detailed routing can finish.
- Hold at the own-order input and the scan inputs, and the setup miss from
  the west reset copy, which sign-off reports (signoff_top_1). The top had no
  repair after its tree and no ECO.
- The top was built on the partition's tree-stage views and must be rebuilt
  on its final views. After this run a `make top-place-image` started that
  rebuild (it re-synthesized the top and redid the floorplan on the final
  views) and was stopped in placement; the routed database was not touched.
