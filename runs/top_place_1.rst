Top placement 1: control port buffers off the rows
===================================================

The first run of the top through placement used the top RTL as it then stood,
with a stand-in abstract of ``obr_part`` (190 x 95 um, the interface note's
ports on the south edge, M6 supply straps, Liberty with fixed setup and
clock-to-output times). Every figure here rests on that abstract.

Synthesis gave 18,365 standard cells, of them 4,583 flip-flops. Floorplan and
power grid passed their own checks: all three supplies connected, every feed
point of the bump map on an M9 finger of its net. Detailed placement failed::

  [INFO DPL-0034] Detailed placement failed on the following 45 instances:
  [INFO DPL-0035]  input228
  [INFO DPL-0035]  input222
  ...
  [INFO DPL-0035]  place5785

Cause
-----

All 45 were input buffers of the north-edge control ports (``apb_pwdata``
mostly) and repeaters on their nets. Global placement had put them at
y = 255.5 um, in the strip between the north partitions and the die edge. The
core reaches 1 um into that margin, because the partitions must lie inside it
after snapping, and we had removed the rows there but left the area open to
the global placer. The channel below the control pins had no rows either, so
the nearest legal site was in the spine, about 100 um away and beyond the
legalizer's 100-row reach.

Global placement also took 22.5 minutes, most of it in six routability
iterations that each reverted to a snapshot. Its congestion estimate ended
at 1.14 (1.65% of tiles over capacity).

Fix
---

- Every area that we clear of rows (margins, keep-out, corridor, channel
  halves) now also gets a placement blockage, so the global placer sees what
  the legalizer sees.
- The north half of the channel between ``u_part_0`` and ``u_part_1`` keeps
  its rows, for the control ports' buffers, like the north half of the
  boundary channel for the clock root buffers.
- Routability-driven global placement is off until a global route shows that
  the spine needs it.

======================== ============ ===========
figure                   run 1        run 2
======================== ============ ===========
standard cells, synth    18,365       see run 2
global placement         22.5 min     see run 2
cells not legalized      45           see run 2
======================== ============ ===========

Not checked in this run: timing (placement did not finish), global routing,
and anything that depends on the real partition abstract.
