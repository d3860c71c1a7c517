Verification 1: coverage and mutant survivors
=============================================

We ran coverage and mutants at both levels on the RTL of commit cbbd37a (the
partition registers ``rst_n`` at its pin, and the top's clk_core registers
take five regional reset copies). The RTL was not changed. Every new test
went into the existing benches, as steps of existing runs, so both levels
keep their runs (11 for ``obr_part_tb``, 8 for ``obr_top_tb``) and their
figures.

Runs
----

All runs were made with ``-j 4`` and ``--only lock,design,bench,...`` as
listed. The times are wall-clock times of the whole command.

============================ ======== ============================== ===========
folder (build/signoff/)      level    checks                         time
============================ ======== ============================== ===========
verif_top_cov                obr_top  coverage, before                1 min 34 s
verif_top_mut                obr_top  mutants, before                18 min 39 s
verif_part_mut               obr_part mutants                         5 min 2 s
verif_part_cov               obr_part coverage                        2 min 37 s
verif_top_cov2               obr_top  coverage, after                 1 min 33 s
verif_top_mut2               obr_top  mutants, after                 16 min 59 s
============================ ======== ============================== ===========

The partition's bench and cases were not changed, so its two runs stand for
the final state.

Results
-------

========================= ============== ============== ==============
figure                    obr_part       obr_top before obr_top after
========================= ============== ============== ==============
lines                     100 % (1346)   98.80 %        99.26 %
                                         (1725 of 1746) (1733 of 1746)
branches                  100 % (569)    98.93 %        99.46 %
                                         (737 of 745)   (741 of 745)
mutants, all              29 of 30       29 of 30       29 of 30
mutants, control          19 of 20       15 of 20       17 of 20
========================= ============== ============== ==============

The top's mutant check after the new tests::

  PASS  mutants      2 of 2 items passed, 1015 s
  all 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
  control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw was the same in both top runs. Survivors 92 and 93 of the first
run are caught by ``test=own_latency`` in the second. Top coverage was
above its bar before the new tests, and they took it from 8 missed branches
to 4.

The event interval (4.0 cycles), the same-level interval (4.0 cycles) and
the own-order latency (15 cycles) are unchanged at the top, and so are the
partition's figures.

New tests at the top
--------------------

- ``own_latency``, segment 2: every slot of every venue goes through NEW,
  a modify to a larger quantity on the same level (REQUEUE), a modify to
  the same quantity and one to a smaller one (RESIZE), a modify to the
  other side (REQUEUE), one to another level (REQUEUE) and a cancel. The
  quantity steps lie on both sides of the slot's own quantity, so a slot
  that never stores its quantity is found whether its register starts at
  zeros or at ones. Survivor 92 of the first top run is of this kind, and
  the old segment 1 missed it when registers start at ones, because its
  only same-level modify lowers the quantity.
- ``own_latency``, segments 3 and 4: every BASE register of every venue is
  written with 0xAAAAAAAA or 0x55555555 and read back, then with the other
  pattern, so every bit is written 1 and 0 (survivor 93, bit 21 of BASE[2]
  of ``u_part_0``, which no case had set).
- ``update_burst``, at its end: STATUS of every venue is written with 0,
  then with bit 1, then with all ones, and read back each time. This is the
  top's only STATUS write (``obr_cfg.sv:98``).
- ``reset_apb``, at its end: venue 3 is disabled and enabled again, and a
  BOOK_SEL write to it is withdrawn by rst_apb_n while it waits for the end
  of the init sweep. The first access after the reset, a read of venue 3's
  ID, must get its own answer, BOOK_SEL must hold the withdrawn write's
  value and BOOK_DATA the word it selected. This reaches both arms of the
  withdrawn access in ``obr_apb_core`` (lines 200 and 208).
- ``reset_core``, at its end: a VENUE_EN write of 0x0E is made while
  rst_core_n is asserted. It is answered after the release, VENUE_EN and
  PWR_STATUS show venue 0 off, and an access to venue 0 ends with PSLVERR.
  The write lands while the enable sequencer of venue 0 is still starting,
  which is the only way to reach its START to STOP arm
  (``obr_venue_seq.sv:32``), since two APB writes are always more than 16
  cycles apart.

Each new check was seen to fail once. We built the top bench on a private
copy of the RTL with five faults, each switched on by a plusarg, and ran the
run that holds the check:

================== =========================================== ==================================
run                fault in the copy                           first error
================== =========================================== ==================================
own_latency        slot quantity never stored, registers       expected venue 0 slot 0 REQUEUE
                   start at ones                               ..., seen ... RESIZE
own_latency        bit 21 of a BASE write never written        venue 0: 0x40 read 0xaa8aaaaa,
                                                               expected 0xaaaaaaaa
update_burst       a STATUS write clears every sticky bit      venue 0 STATUS after writing 0:
                                                               read 0x00000001, expected 0x0000000f
reset_apb          a withdrawn access is answered              venue 3 ID in the first access
                                                               after rst_apb_n: read 0x00000000,
                                                               expected 0x00000108
reset_core         writes of the first 15 cycles after the     VENUE_EN written over rst_core_n:
                   reset are acknowledged but not made         read 0x0000000f, expected 0x0000000e
================== =========================================== ==================================

Coverage left at the top
------------------------

- ``obr_pkg.sv``, the functions ``hash0``, ``hash1`` and ``seq_older``
  (lines 159 to 176): no module calls them, so no input reaches them. We
  would delete them from the package.
- ``obr_apb_core.sv:82`` and ``:83``: FEED_DROPS and OWN_REJECTS stop at
  2^32-1. That needs 2^32 drops or rejects, about 1.2 s of chip time at four
  drops a cycle, far beyond a 40 s bench run. It is legal but not reached.
- ``obr_power_seq.sv:87``: the default arm of the state decode. The state
  register only ever takes the five codes of the table, so codes 5 to 7 are
  never reached.
- ``obr_mover.sv:333``: a stash entry removed between the mover's place and
  clear steps while the resident still holds its way. The partition bench
  reaches it with events placed to the cycle (its mover races). At the top
  the spine and the credit return decide the cycle in which an event enters
  a slot, so the top bench cannot place it there.

Mutant survivors
----------------

None of the survivors below was caught, and none could be proved by the
command within its time limit (the proofs of the top stop at 20 s of CPU
time each). Each stays listed as a survivor. We argue that no legal input
can tell the first four from the design, and that the last two differ only
in timing or after 2^47 operations.

Partition, survivor 25 (all), ``obr_mover.sv:382``::

  the value after 'if ((phase == 2'd3) && (op == OP_PLACE) && (next_state == MOVE_COPY)) begin'
  inverted, in the logic of u_hash.u_mover.resident_bank

The inversion sits after the enable's multiplexer, so ``resident_bank``
loads the inverted bank and then toggles in every cycle in which it is not
loaded. It is loaded only at the end of cycle 3 of a slot, and the slot
counter runs freely with a period of 4, so the register holds the inverted
value in cycles 0 and 2 and the true value in cycles 1 and 3. The mover uses
it only in cycle 1 (read select and address) and cycle 3 (copy ways, source
way, write way). A copy of the mover with the bank simply inverted, not
toggling, fails ``hash_full`` at once (``register 0x04: expected
0x0000000b, read 0x00000009``), which confirms that the bench sees the bank
whenever it is wrong in those cycles.

Partition, survivor 109 (control), ``obr_own.sv:183``::

  'current.slot == 5'(slot)' stuck at 1 in 'if (current.slot == 5'(slot)) begin',
  in the logic of u_own.target_valid

In the netlist the stuck compare is that of slot 0, which is the first of a
chain in which a later slot's match takes over. ``target_valid`` therefore
changes only for a record whose slot field matches no slot, that is a slot
at or above OWN_SLOTS, and such an order is refused by the range test in
any case. ``target_valid`` has no other load.

Top, survivor 109 (control), ``obr_hash.sv:210`` in ``u_part_3``::

  'phase == 2'd0' stuck at 1 as the condition of 'if (phase == 2'd0) begin',
  in the logic of u_part_3.u_hash.index

``index`` then loads the CRC of ``slot_event`` in every cycle instead of
cycle 0 only. ``slot_event`` changes only at the end of cycle 3, on the same
edge at which the stuck enable loads the CRC of the old event once more, so
``index`` holds the same value as in the design in every cycle.

Top, survivor 97 (control), ``obr_own.sv:306`` in ``u_part_2``::

  u_part_2.u_own.current[150] stuck at 0 in '!current.is_own', in the logic of
  u_part_2.u_own.slot_ahead

An own record would then also take the removal's ``ahead`` update wherever
a slot matches it. A slot matches a record only when the slot's sequence is
younger than the record's, and an own record carries the sequence counter
as it stands, which is never older than any slot's sequence until the
48-bit counter wraps, after 2^47 adds. A monitor in a private copy of
``obr_own`` saw no own record applied with a match in any partition run.

Top, survivor 14 (all), ``obr_exec_queue.sv:55`` in ``u_part_4``::

  bit 2 of 'answered + 3'(done) - 3'(pop)' stuck at 0 in 'if (!rst_n) begin',
  in the logic of u_part_4.u_hash.u_exec_queue.answered

Bit 2 is set only when four executes are answered and the head has not
left. A partial execute leaves in the cycle after its answer. A whole one
leaves when the mover has removed its ID, which takes at most 6 cycles
after the answer, because a removal goes before any move step. Answers
follow commits, which are at least 3 cycles apart for any operation with a
link read, so at most three answers (at t, t + 3 and t + 6) can be counted
before the head leaves. A monitor in a private copy of ``obr_exec_queue``
saw at most 2 in every partition run, crowded executes included. We would
narrow ``answered`` to 2 bits, or leave it as margin.

Top, survivor 105 (control), ``obr_freelist.sv:68`` in ``u_part_6``::

  'count[bank] > 9'd1' stuck at 1 in '!successor_valid[bank] && (count[bank] > 9'd1)',
  in the logic of u_part_6.u_freelist.g_bank[0].need_refill

The free list then also reads the head's next field when the chain holds
one node or none. A bank never gives a node from an empty chain, a single
node is given without a successor, and the count can only rise to 2 by a
push without a pop, which sets the successor from the head. A successor
read in that state is thus never used, and the function is unchanged.
What changes is that the bank port spends a cycle on the extra read, which
can delay a lookup read by a cycle when the node store is nearly full. The
benches check order and content, not the cycle of each output, so no test
shows it.

Open
----

- The six survivors above stay listed. The bars hold at both levels.
- The two uncovered branches and the unused package functions need an RTL
  change (delete the functions) or no change (saturation, default arm),
  and are answered here.
- The gate-level, four-state and flow checks were not run here.
