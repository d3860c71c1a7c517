Top placement 2: first placed top, and where the spine is not register to register
=================================================================================

With the blockages of run 1 in place the top legalized cleanly
(``Placement violations .`` with none listed) and global placement took
5.4 minutes without the routability iterations. The partition is still the
stand-in abstract of run 1, so the timing below is an estimate for the top's
own paths only.

Results at placement, with ideal clocks and placement parasitics, SS corner:

=============================== ===============
figure                          run 2
=============================== ===============
standard cells (no taps)        21,623
of which buffers                5,032
of which flip-flops             4,587
tap and end cells               5,426
standard cell area              3,007 um2
utilization (cells, taps and    73.4%
partitions over the core)
setup WNS / TNS                 -251.6 / -4,353 ps
hold WNS (FF)                   +9.7 ps
=============================== ===============

The top has 80% more cells than the planned 12,000, mostly from the RTL:
synthesis alone gave 18,365, and repair added about 3,000 repeaters on the
spine's long nets.

Worst paths
-----------

The failing endpoints fall into four groups::

  scan_out[28] (output)           633.00  884.58 -251.58 (VIOLATED)
  u_part_5/scan_in[2] (obr_part)  988.00 1201.57 -213.57 (VIOLATED)
  u_merge_0.out_data[60]$_SDFF_PP0_/D   1042.12 1071.80  -29.68 (VIOLATED)
  upd1_data[49] (output)          633.00  659.34  -26.34 (VIOLATED)
  u_apb_core.feed_drops_q[29]$_SDFF_PN0_/D  1048.11 1064.23  -16.12 (VIOLATED)

- Scan chains run from the north pins to the partitions and back without a
  register, up to 600 um each way. They were timed with the functional
  budgets. They carry data only in shift mode, so the functional mode now
  times their hold alone and the shift mode their setup at 10 ns.
- ``upd1_data`` leaves ``u_upd1_port``, the port register of output 1, which
  the placer put at x = 519 um beside merge 1 instead of at the west edge. The
  path to the pin crosses 520 um with six repeaters. The other spine stages
  were spread in the same way: stage 2 from x = 143 to 524 um and stage 3
  from 146 to 530 um, where the plan puts them on either side of the keep-out.
  So the spine is register to register in the RTL but not in this placement.
- ``u_merge_0`` forms its output from the round-robin pointer and a 64-bit
  4:1 select. Its 723 cells spread over 330 um, and the select alone crosses
  six repeaters.
- ``feed_drops_q`` is a 32-bit counter mapped to a ripple chain of half and
  full adders, 16 ps short.

Fix
---

We fenced the spine stages in run 3, which failed, and anchored their
registers in run 4. The scan exceptions went into the functional constraints.
The counter and the merge select are left to timing repair after the clock
tree, and are reported to the RTL owner.

Not checked: global routing, hold after the clock tree, and any path inside
or into the real partition.
