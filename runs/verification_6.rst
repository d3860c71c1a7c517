Verification 6: the hash place wait, the mover's resident step and the APB reset fields
======================================================================================

The partition's obr_hash now repeats an add that finds no hash place while
one is about to be freed (58ebc1f, later 1331478), the mover advances its
resident once a round of stash entries, and the APB slave starts an access
only from the second edge after its reset and keeps the access fields on
the edge on which its reset drops the request (57614eb). This record gives
what was run on the RTL of 57614eb and how each mutant survivor of
sign-off's draw on it stands.

Benches
-------

Each new bench window was run on the RTL before its fix and seen to fail,
then on the fixed RTL and seen to pass:

- ``obr_part_tb`` hash_release, run with hash_full. On 7cd7f5d's RTL its
  first 39 windows fail where an add is dropped: case 1 at 2 of 8 waits,
  its variant at 2 of 8, the add after a whole execute at gaps 1 to 12,
  the add after a delete that frees an entry's word at all 6 waits, and the
  random part (LIVE 0x13 against 0x14, DROP_FULL 0x12 against 0x0e). On
  1c97422's RTL 18 of the 24 move windows added in 99dc51d fail (the
  movable stash entry is never moved); on 57614eb all pass, at 146,551
  cycles for hash_full and hash_release together (0.45 s).
- ``obr_top_tb`` reset_apb. On cb33047's RTL 62 of its 102 cross-reset
  trials fail (rst_core_n 13.2 to 42.6 ns into the read): the VENUE_EN
  write ends with PREADY, PSLVERR 0 and PRDATA 0x0B700001 while clk_core is
  in reset, and VENUE_EN then reads 0x0F. On 1331478 and later, 0 of 102
  fail.

``signoff run --only lock,design,bench,coverage,mutants`` on a clean clone
of 57614eb, with the locked limits beside it:

======================= ======================================== ========================================
check                   obr_part                                 obr_top
======================= ======================================== ========================================
lock, design, bench     pass (15 of 15 bench items)              pass (15 of 15 bench items)
coverage                lines 100% (1,396), branches 100% (589)  lines 99.944% (1,774 of 1,775), branches
                                                                 99.48% (765 of 769)
mutants, all            28 of 30; survivors 25, 29               27 of 30 (4 proved equivalent by the
                                                                 tool); survivors 14, 24, 25
mutants, control        20 of 20                                 18 of 20; survivors 98, 109
======================= ======================================== ========================================

The RTL four-state simulation (``make fourstate``) passes at both levels on
the same clone.

Survivors
---------

Partition 25 (obr_mover.sv:394, ``resident_bank`` inverted after the load
multiplexer) and 29 (obr_node_queue.sv:157) are the survivors of the draw
before this change, at new line numbers. The arguments of Verification 2
and Verification 5 still hold: the new signals of the mover (``move_step``
from ``op``, ``place_tried`` from ``entry``) and of obr_hash
(``stash_placeable``, from the port registers and the stash indices) do not
read ``resident_bank``, and the resident step (``resident_choice``) only
selects which resident is loaded.

Top 14 (bit 2 of ``answered``), 25 (the clock of a reset copy) and 109 (the
load condition of ``index``) keep the arguments of Verification 2. For 109
the new loads of ``index`` are the stash indices in phase 3, where the
mutant holds the same value as the design, since ``slot_event`` changes
only on an edge ending phase 3. Top 98 is the survivor of Verification 3
and 4, caught only by ``make mutant-tests``.

Top 24 is new:

======= ======================================================= ==================
mutant  change                                                  status
======= ======================================================= ==================
top 24  obr_apb_slave.sv:64, ``request`` stuck at 0 in ``if     equivalent at the
        (!request)``, in the logic of ``request_wdata``         ports (below)
======= ======================================================= ==================

With the mutant the slave's reset never clears ``request_write``,
``request_addr`` and ``request_wdata``. These registers have one reader,
obr_apb_core, which reads them only in the cycle in which it starts an
access, that is with its synchronized request at 1. The slave raises
``request`` only in the edge that loads all three fields with the new
access, and a reset drops ``request`` on its first edge. Every start in
clk_core therefore reads either the fields loaded with the current request,
or, in the cycles in which the synchronizer still shows a request that the
reset has dropped, the fields of that request, which the design also keeps
on that edge. Neither version reads the cleared values, so no sequence of
inputs tells them apart at the ports. The clear keeps the registers known
after a reset for the four-state and scan simulations; the bench is
two-state and has no view of them, so no bench window can catch the
mutant.
