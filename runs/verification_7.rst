Verification 7: a link read that waits for room, and the commit that waits for its word
=======================================================================================

This record covers one mutant outside sign-off's draw that every CI check
passed: rtl/part/obr_book.sv line 835, where the link stage notes that
P's word has returned, with its condition inverted::

    if (node_read_role[0] == READ_PREV || node_read_role[1] == READ_PREV) begin      design
    if (!(node_read_role[0] == READ_PREV || node_read_role[1] == READ_PREV)) begin   mutant

No RTL changed. The partition bench gained the case link_read_wait, which
fails on the mutant, and ``make mutant-test-link`` (run by CI) builds the
bench on the RTL and on a mutant copy and fails unless the case passes on
the first and fails on the second.

What the mutant changes
-----------------------

With the mutant, ``link_have_prev`` is set in every cycle in which no P
word returns. When the operation's P read is issued in its transfer cycle,
the word returns in the next cycle, the flag is set one cycle late, and
the commit is at most one cycle later. When the P read cannot be issued in
the transfer cycle, because P's bank queue has no free entry, the flag is
set in the next cycle although no word has been read, and the commit may
come before P's word is in its queue entry: either before the read is
issued, so the read is never issued, or in the cycle in which the word
fills its entry, whose fill then overwrites the close. P keeps its old
next, the freed node X. A checkpoint that reads P before a later operation
rewrites P's links shows it: a tail P whose next is not its own index, or
a list that runs into a free node.

All 12 runs of the partition's design file pass on the mutant (an
optimized build of a mutant copy, each run by hand). A monitor added to a
scratch copy of the mutant (not committed) counted such commits in each of
the 15 cases: one in one_bank (before the read was issued), one in
mixed_traffic and one in hash_release (in the fill cycle), none in the
others. In each, a later operation rewrote P's links before the next
checkpoint read them.

The case
--------

link_read_wait (model/gen_cases.py, 9,109 records) parks orders on all
256 odd nodes (a full store, then every order on an even node deleted), so
every later add takes an even node and each operation's X, P, N and T
words use node bank 0. It then runs 12 trials from an idle book of 32
levels of 5 orders: k re-queues in a row (k = 2, 3, 4) of an order inside
its level, in place or to the tail of another level, then the delete or
whole execute of a further level's tail. The last re-queue commits with
three words in bank 0's queue and its own word fills the fourth entry, so
the tail removal that enters the link stage in that cycle finds no room
for its P read. Each trial ends with 64 idle cycles and a checkpoint that
walks every level from its head (``obr_part_tb`` checks each node's links,
quantity, side, level and sequence against the model) before its levels
are touched again; the case ends with a check of every level, every node
and both free chains.

Runs at 63c793c (the RTL of 57614eb):

============================== ============================================================
run                            result
============================== ============================================================
RTL, optimized build           BENCH PASS, 115,934 cycles, 0.47 s
mutant copy                    BENCH FAIL, 15 errors: each of the 12 trials fails at its
                               own checkpoint (first: level 0xc2, tail node 484 has next
                               482, expected its own index); the monitor counted 12
                               commits without P's word, one a trial
RTL and mutant, OWN_SLOTS 32   pass and fail as above (the partition's default changed in
                               scratch copies; the sign-off bench keeps the default)
trials with k = 1              passed on the mutant in trial runs of all four variants,
                               since the queue then has room; the case keeps k = 2 to 4
============================== ============================================================

The case runs in the one_bank run of the partition's design file
(``+test=one_bank,link_read_wait``), so ``signoff run`` and CI run it.

Checks run
----------

``signoff run signoff/obr_part.toml --only lock,design,bench,coverage,mutants``
with the change: SIGNOFF PARTIAL with 5 of 5 checks passed; bench 15 of 15
items, the run ``test=one_bank,link_read_wait`` passing; coverage 100% of
1,396 lines and 100% of 589 branches; mutants 2 of 2 items, survivors 25
and 29 as in Verification 6 (the draw comes from the RTL, which did not
change).

``make mutant-test-link``: link_read_wait passes on the RTL and fails on
the mutant copy (builds at -O0, about a minute each, side by side). Run
with the mutant's new text equal to the old, so that the copy equals the
RTL, the target fails with "the obr_book.sv:835 mutant was not caught".

``make mutant-tests`` also runs the directed tests of the top's mutants
97 (98 in later draws) and 105 of the 1.0 draw. 97 is caught. 105 is not: its line is now line 71 of
obr_freelist.sv, and on this RTL refill_timing reads 11 cycles from issue
to update on the mutant copy as on the design, so the target fails. This
is listed as a miss in the README; sign-off's draw on this RTL does not
have 105 among its survivors (Verification 6).

Not run: gatesim of the new case on the synthesized and final netlists
(no layout build on this machine; the next full sign-off runs it), and the
top's benches, whose cases did not change.
