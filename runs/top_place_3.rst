Top placement 3: region fences for the spine stages diverge
==========================================================

To hold the spine stages where the plan puts them, we fenced them with
inclusive regions of the spine's full height and 40 to 60 um wide: merge 0
and the update 1 port register at the west end, stage 1 below the control
pins, stage 2 with the second return stage west of the keep-out, and stage 3
with the third return stage east of it.

Global placement failed in both of the modes we tried::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
  increasing relative to minimum,and the HPWL has significantly worsened.

The first was timing-driven, the second a plain global placement of the same
floorplan. In both the overflow of every region stayed where it started (1.18
to 1.49) from the first iteration on, so the regions' cells were never moved,
while the rest of the design converged and then diverged around them.

A legalization of pre-placed registers with the detailed placer was also
tried in a scratch session. It legalizes every cell, placed or not, and
stopped after 23 minutes with ``DPL-0036``.

Fix
---

The region fences are gone. After tap insertion the flow now places the
registers of each stage itself, on free sites of the spine rows inside the
stage's span, spread over the rows, and marks them firm. The placer then
places the logic around them.
