Top route 1: scan, clock tree and global routing
================================================

This is the first top run past placement, on the RTL of d107077 (regional
reset copies as kit flops, two reset registers in each tap) and the flows of
f9af0e9 and later. The partitions are placed from the views of the
partition's clock tree stage (``PART_ABSTRACT_SOURCE = 4_cts``), since the
partition was still routing.

Scan
----

The partition's flop swap serves the top. 4,510 flops became SDFH and 92
sequential cells stayed plain: the power and venue sequencers, the east
copies of their enables, the synchronizers' first stages and the
asynchronously cleared reset registers. The chains are cut by clock domain
after global placement::

  Scan: 4510 flops replaced by SDFH, 92 sequential cells left plain

The scan shift simulation found the top's chains at 1,482, 1,482 and 1,480
clk_core flops and 82 clk_apb flops, and flushed all 36 chains with VDD_SW on
and the 20 live ones with it off (record Simulation 1).

Reset copies
------------

The first synthesis of the new reset distribution kept one regional copy and
one register per tap, because Yosys merges equal registers even when they are
marked keep. Each copy is now one instantiated kit flop, and CI counts them::

  PASS reset copies: 5 regional copies and 16 tap registers in build/obr_top/results/asap7/obr_top/base/1_2_yosys.v

Clock tree
----------

Three tries were needed before the tree stage finished.

- With clk_core on the north edge, the tree builder put its upper buffers on
  the die's top edge, 110 um from the nearest free row, and legalization
  failed (``DPL-0036``). With the legalizer's reach opened, they landed at
  the mouths of the channels and the spine registers were clocked about
  1.1 ns after the pin. Repair then stopped at its buffer limit
  (``RSZ-0060``) after 5,824 hold buffers.
- With clk_core in the middle of the spine on the west edge, obstruction-aware
  tree building still pushed buffers that fell over a partition out to the
  die edge (some at y = 290 um, x = -1.6 um).
- Without obstruction awareness and without dummy loads the legalizer moved
  them into the nearest spine or channel rows, and the stage finished::

    [INFO RSZ-0046] Found 738 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1529 hold buffers.
    worst slack max -192.2
    worst slack min 15.0
    tns max -2965.4

Every setup miss left is in the third return stage::

  GROUP u_return_3                  19 endpoints worst   -192.2 total    -2966.9

The worst path runs from ``u_part_7/cfg_ack`` (clock-to-output 481 ps in the
view) through the east clamp, the tap's mask and the return OR tree to
``u_return_3``, with nine repeaters across about 450 um. A register behind
the east clamps, which the previous record already asked for, would end it.

Global routing
--------------

Global routing overflows on the horizontal layers. Most overflowed gcells
have no capacity at all (439 of 589), at the edge of the keep-out around the
domain boundary (x = 400 to 500 um, y = 80 to 120 um), and the rest sit at
the west edge's feed pins (x under 50 um), where 16 or 17 tracks carry 18
nets.

============================= =========== ========== ===========
rounds of rip-up              overflow    time       result
============================= =========== ========== ===========
60                            188         30 min     GRT-0116, stopped
15, congestion allowed        211         12 min     stopped after antenna repair (EST-0005)
5, congestion allowed         695         4 min      taken to detailed routing
============================= =========== ========== ===========

The stage routes again after power recovery without ``-allow_congestion``,
so the top's pre-route hook adds it there. Antenna repair on the congested
routes dropped them, so it is left out of this pass.

Left open
---------

- Detailed routing was bounded at five rounds. Its rounds left 7,959, 1,993
  and 1,308 violations, and it was stopped halfway through the fourth at 817,
  when the session's runs were ended, so the top has no routed database, GDS or
  sign-off run yet.
- The overflow at the keep-out edge needs the floorplan's attention: cells or
  pins whose access lies under the M1 to M7 blockage.
- u_return_3 misses setup by 192 ps (RTL: a register behind the east clamps).
