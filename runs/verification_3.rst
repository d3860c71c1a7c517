Verification 3: directed tests for top mutants 97 and 105
=========================================================

Verification 2 argued that two survivors of the top's mutants check, 97 and
105, are not equivalent to the RTL. We now have a test that kills each one.
Both tests are partition tests in a new bench, ``obr_part_directed_tb``, and
``make mutant-tests`` runs them on the RTL and on a copy of the RTL with each
mutant applied. The RTL was not changed.

The draw
--------

We ran the top's mutants check again on commit 29d34d2 (``signoff run
signoff/obr_top.toml -j 4 --only lock,design,mutants``, 936 s). The draw and
the figures have not changed since Verification 2: 27 of 30 caught with 3
proved equivalent, and 17 of 20 in control logic. The same six survivors
remain (14, 19, 25, 97, 105 and 109). The two that concern us read:

::

   note: survivor 97 (control): rtl/part/obr_own.sv:308: u_part_2.u_own.current[150] stuck at 0
         in '!current.is_own', in the logic of u_part_2.u_own.slot_ahead
   note: survivor 105 (control): rtl/part/obr_freelist.sv:68: 'count[bank] > 9'd1' stuck at 1 in
         '!successor_valid[bank] && (count[bank] > 9'd1)', in the logic of
         u_part_6.u_freelist.g_bank[0].need_refill

In the mutated netlist, mutant 97 sits on the inverter of the last loop pass,
so only slot 7 is affected. The inverter's output drives slot 7's reason, tag
and ahead multiplexers, not only ahead. Mutant 105 forces the compare of bank
0 only. The script applies the same change to one line of a copy of the RTL
in the build folder:

======= ============================ ==================================================
mutant  line                         change in the copy
======= ============================ ==================================================
97      obr_own.sv:308               ``!current.is_own`` becomes
                                     ``(!current.is_own || slot == OWN_SLOTS - 1)``
105     obr_freelist.sv:68           ``(count[bank] > 9'd1)`` becomes
                                     ``(count[bank] > 9'd1 || bank == 0)``
======= ============================ ==================================================

The tests run on the partition, where the mutant is in the only copy of the
module. At the top, 97 is in ``u_part_2`` and 105 in ``u_part_6``.

Top 97: sequence_window
-----------------------

With the mutant, an own record lowers slot 7's ahead as a removal would,
whenever slot 7 looks younger than the record. An own record carries the
sequence counter. So this can happen only after the counter has run more
than 2^47 past slot 7's sequence. That takes more than 2^47 adds, about 7
days at one add every 4 cycles.

The test loads slot 7 behind one order of 100 on level 0x05. It then
deposits the sequence counter (``dut.u_book.arrival_seq``) at 2^47 + 1 past
slot 7's sequence. This is the state after that many adds had been deleted
again on other levels, but the operation numbers, and with them the tags,
follow only the operations that were actually sent. The next add reads back
the deposited value through BOOK_SEL, which shows that the deposit took hold.
A NEW on slot 0 on the same level follows, and then a size cut of slot 7.
The interface defines the outcome. An own order changes only its own slot, a
RESIZE keeps ahead, and every change of a slot sends exactly one update, so
slot 7 must report RESIZE with ahead 100. With the mutant it reports:

::

   BENCH FAIL cycle 414: expected slot 7 reason 1 level 0x05 ahead 100 tag 4, seen slot 7 reason 4
   level 0x05 ahead 0 tag 4

The NEW on slot 0 set slot 7 to 0 with no update. The size cut's own record
did the same again and left reason AHEAD in place of RESIZE.

At this distance the interface contradicts itself. Its definition of
"older" no longer counts an order that rests 2^47 adds behind an own order,
yet a new or re-queued own order takes the level's whole total. The test
avoids this because it checks only slot 7's kept ahead. We note it here and
have not changed the interface.

Top 105: refill_timing
----------------------

With the mutant, bank 0 sends a refill request whenever its successor is not
valid, even with one free node or none. The read is harmless to the data.
But it takes a bank-0 port cycle ahead of lookup reads, so a lookup that
wants that cycle goes out one cycle late.

Verification 2 also said that the mutant changes the next field written for
the bank's last free node. It does not. A node freed into an empty chain, or
in the cycle that pops the last node, is written with next equal to its own
index. With one free node and no pop it gets the head, which both versions
hold alike. What differs is the successor register, and after the last node
is popped also the head. With one free node or none, neither value is ever
written into a node or given to an add.
We dumped every node word through BOOK_SEL after the trial's deletes in a
scratch copy of the bench, on the RTL and on the mutant. The two were
identical (free node 100 with next 100 and free node 8 with next 100).

The test fills all 512 nodes, with 64 orders on level 0x00, quantity equal to
ID, and loads slot 7 on that level. It reads node words to choose A, a bank-0
order between two bank-1 neighbours on another level, and B, a bank-0 order
on level 0x00. It deletes A, and then deletes B in the second issue slot
after A. Each trial then refills bank 0 with two adds, because bank 1 has no
free node. We watched the timing with probes in a scratch copy of the bench.
A's commit comes 5 cycles after its lookup, because both of its neighbours
are read on bank 1. B's lookup comes 8 cycles after A's, which is 3 cycles
after A's push. That is exactly the cycle in which the mutant's refill read
of the freed node takes bank 0. B's AHEAD update must follow B's issue (the
ev_credit pulse that frees its entry) by as many cycles as for B deleted
alone. The bench also checks that B issued 8 cycles after A and that the
update carries the right ahead and tag.

The interface fixes no latency from an event to its update, so this test
holds the RTL to timing that the interface leaves free. The rule it
enforces is the plan's, under Free lists: a refill request goes out only
when the count is at least 2.

Results
-------

============================ ============================ =========================== ===========================
run                          RTL                          mutant 97                   mutant 105
============================ ============================ =========================== ===========================
sequence_window              pass, 514 cycles             fail (above)                not run
refill_timing                pass, 11 cycles in all 4     not run                     fail, 12 cycles in all 4
                             trials and for B alone                                   trials, 11 for B alone
============================ ============================ =========================== ===========================

``make mutant-tests`` builds the three copies with Verilator and passed in 60
and 73 s of wall-clock time. It prints, for example:

::

   trial 1: A 96, B 4, update 12 cycles after issue
   BENCH FAIL cycle 3256: trial 1: B's update 12 cycles after its issue, 11 for B alone
   mutant-tests: refill_timing fails on mutant 105, as it must

To check that the target can fail, we ran it with mutant 105's new text set
to the old one (``make mutant-tests MUTANT_105_NEW="(count[bank] > 9'd1)"``).
It reported ``mutant-tests: FAIL, mutant 105 was not caught`` and exited
with status 2.

Not covered
-----------

- The sign-off configuration does not include either test, so the sign-off
  mutants check still lists 97 and 105 as survivors. sequence_window reaches
  inside the DUT, which a sign-off bench must not do. Both tests are
  partition tests, while these mutants are drawn at the top.
- The tests ran on the script's copies, not on the sign-off command's
  mutated netlist. That the two match rests on reading that netlist.
- ``make test`` does not run ``mutant-tests``.
- Survivors 14, 19, 25 and 109 stand as argued equivalent in Verification 2.
