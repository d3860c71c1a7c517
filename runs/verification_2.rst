Verification 2: reset tests and the mutant survivors
=====================================================

Every reset domain now has a test that applies it in mid-traffic and one with
an access in the first cycle after it ends. Each new test was run with the
bench, coverage and mutants at its level, each in an ``--only`` run of its
own, on the RTL of da25a1e with the new benches.

New tests
---------

=================== ======= ===========================================================
test                level   what it checks
=================== ======= ===========================================================
``reset_boundary``  obr_part a one-cycle rst_n with events, own orders and updates in
                            flight; upd_credit pulsed in the reset cycle and in the
                            first cycle after it (only the second counts, so exactly one
                            of three waiting updates leaves); cfg_req in the first cycle
                            after the reset; an own order at the first own credit; a
                            second reset 120 cycles into the init sweep, after which no
                            credit comes until 256 cycles after the last reset
``reset_traffic``   obr_top feed and own traffic offered while rst_core_n is low and
                            held until taken; VENUE_EN of venue 1 cleared in
                            mid-traffic and set again, with an own order right after
                            the write is acknowledged (REJECT) and an APB read at
                            once; PWR_CTRL written 0 with events streaming to venues
                            4 to 7, then 1 with own orders, events and an APB read
                            offered at once
=================== ======= ===========================================================

Every outcome is checked against the reference model or against the
interface's stated outcome (Credits, Configuration, Resets, Feed streams and
Own orders). The APB read in the first cycle after venue 1 is enabled may end
with PSLVERR or with the ID, since the interface does not fix which; it read
the ID. rst_n during the init sweep, rst_core_n, rst_apb_n, a venue disable and
the loss of pwr_good were already covered by ``reset``, ``reset_core``,
``reset_apb``, ``venue_disable`` and ``power``.

Each new check was seen to fail on a deliberately broken copy of the RTL
(kept outside the repository), while the older tests passed on it:

- own-table credits not reset: ``reset_boundary`` reports "update without an
  update credit";
- the update-credit register reset from the registered reset instead of the
  pin: "0 updates sent on 1 update credits";
- the init sweep index not reset: "credit 139 cycles after reset, before the
  init sweep can have ended";
- own steering's ready kept when the venue stops being live:
  ``reset_traffic`` segment 3 reports "expected REJECT, seen NEW";
- the top bench with the in-reset traffic switched off: "traffic not offered
  while rst_core_n is low".

The partition bench's grace period after a reset now ends when rst_n rises.
Before, it ignored the acknowledge of a cfg_req made in the first cycle after
a one-cycle reset.

Results
-------

========= ========= ============================ =============================== =======
level     check     before                       after                           time
========= ========= ============================ =============================== =======
obr_part  bench     11 runs pass                 12 of 12 pass                   33 s
obr_part  coverage  100% lines, 100% branches    100% (1,355), 100% (569)        40 s
obr_part  mutants   29 of 30, 20 of 20           29 of 30, 20 of 20, same draw   171 s
obr_top   bench     8 runs pass                  9 of 9 pass                     47 s
obr_top   coverage  99.94%, 99.46%               unchanged (1,727 of 1,728,      64 s
                                                 741 of 745)
obr_top   mutants   27 of 30, 17 of 20           27 of 30, 17 of 20, same draw   1,120 s
========= ========= ============================ =============================== =======

The workload still measures 4.00 cycles per event and 15 cycles of own-order
latency.

Mutant survivors
----------------

The new tests kill none of the seven survivors. Five are equivalent, and the
other two differ only where no bench can reach or where the interface leaves
the outcome open. The arguments below were worked against the RTL; no formal
tool was run on them.

Partition 25 (obr_mover.sv:382, resident_bank inverted after the load
multiplexer): equivalent. The mutant loads the inverted bank and then toggles
it every cycle that it does not load, so it holds the true bank in phases 1
and 3 and the inverted one in phases 0 and 2. phase (obr_hash.sv:162) counts
modulo 4 and changes only at reset, and the load happens only at the end of a
phase-3 cycle. Every use reaches a register only in phase 1 (read valid and
address, obr_hash.sv:571 and 592) or phase 3 (copy, source and target way,
write valid, data and clear, obr_mover.sv:298 to 350, obr_hash.sv:574, 595
and 620). state and op reset to idle, and COPY and CLEAR are entered only
through the load, so no use comes before a load.

Top 109 (obr_hash.sv:210 in u_part_3): equivalent. slot_event loads only on
ev_issue, which needs issue_ready, which needs phase 3 (obr_hash.sv:170,
obr_ingress.sv:169). At an edge ending phase 0 both versions load
crc(slot_event). At an edge ending phase 1, 2 or 3 the design keeps the value
of the last phase-0 edge, and no phase-3 edge lies between, because a reset
sets phase to 0; the mutant samples slot_event before any change at that
edge. index is therefore equal in every cycle after the first reset.

Top 19 (obr_feed_steer.sv:42, entry_q without reset): equivalent. entry_q is
read only as head. head.pair is used only with head_valid, through send, drop
and ev_valid, and ev_data passes stage 1 to partitions that load it only with
ev_valid (obr_ingress.sv:79). The pointers and the count still reset, so
whenever head_valid is 1 the head entry has been written since the reset. The
RTL has no scan chain, so nothing else reads these registers.

Top 25 (u_rst_east clocked on the falling edge): equivalent. The two differ
only at the first rising edge after the synchronizer releases (R+1), where
the east registers leave reset in the mutant and one edge later in the
design. At R+1 every other region is still in reset and every input of an
east register comes from reset values (the sequencer's iso 1, clock enable 0,
hold 1; stage 2 at 0; the taps' live at 0), so each east register loads its
reset value. The one exception is merge 1's owed_q, which loads 2 one edge
early; the design loads the same 2 at R+2, and owed_q is seen only through
venue_ready && owed_q != 0, which stays 0 until the group is ON, at least 18
cycles after a PWR_CTRL write.

Top 14 (bit 2 of answered, obr_exec_queue.sv:63): equivalent, because
answered never exceeds 3. The queue has 4 entries; the hash checks for room in
phase 1 and pushes in phase 3, so a fifth execute is pushed only after the
oldest has left. Two executes commit at least 2 cycles apart (each needs the
old-level read, obr_book.sv:477, which returns a cycle after the transfer, and
a transfer needs the link stage empty or committing). A head that is already
answered leaves within 6 cycles (head_remove takes priority in the mover,
which starts it in the next phase 1, and removed comes in the phase 3 after).
An answer comes at least 5 cycles after its push. For answered to reach 4,
entries k to k+3 must all be answered while k is queued. If k was the head
when answered, it leaves by answer(k) + 6, which is at most answer(k+3). If
it became head when k-1 left, it leaves within 6 cycles of that, before k+3
can be answered (pushed after k-1 left, plus at least 5). Both contradict. A
monitor in every partition run saw at most 2.

Top 97 (obr_own.sv:308 in u_part_2): not equivalent, and not reachable in
simulation. A record's sequence is the counter after every older operation,
and a slot's sequence comes only from an earlier record, so the mutant's
match needs their difference to lie between 1 and 2^47 - 1 modulo 2^48. That
takes more than 2^47 adds after the slot was loaded, about 7 days of device
time. Verification 3 kills it with a partition test (sequence_window) that
deposits the sequence counter 2^47 + 1 past the slot.

Top 105 (obr_freelist.sv:68 in u_part_6, bank 0): not equivalent, and it
differs only where the interface is silent. With one free node or none, the
mutant makes an extra refill read, which takes a node-bank cycle ahead of
lookups (timing only), and changes the next field written for the bank's last
free node. The interface gives a free node's next only where a following free
node exists. Output traces of design and mutant compared cycle by cycle over
5 runs at 500 to 512 live orders and 5 existing runs showed no difference. A
test could kill it only by checking a field that the specification leaves
undefined. Verification 3 kills it through timing (refill_timing), and shows
that the next field written for the last free node does not in fact differ.

Left open
---------

- A cfg request pending when rst_n falls: the interface does not say whether
  its cfg_ack may come after the reset. The RTL never sends one. Not tested.
- Rate with a full node store: in cases written outside the repository, a
  full node store (512 live orders) with alternating delete and add, or
  execute and add, ran at 6.00 cycles per event, against 4.00 with 511 live
  orders or fewer. The specification's rate of one event every 4 cycles lists
  only the bank-bound patterns as exceptions, so this stands as an open
  finding (row F1 of the design review). No committed test covers it.
