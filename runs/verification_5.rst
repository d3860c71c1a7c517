Verification 5: the registered queue search
===========================================

The node queue's read-return search now compares the address in the issue
cycle, against the entries' next state, and registers four match bits
(6f05c56, declaration order fixed in a later commit). We checked it three
ways: the partition bench's 12 runs on the new RTL, a formal proof of
equivalence with the module as of 2bc98dd (``make formal``), and sign-off's
mutant draw on the new RTL.

Proof
-----

``make formal`` drives the old and the new module with the same inputs, the
old one through the address register that the book used to keep, and
asserts every output and the entries' state equal in every cycle after
reset. sby proves it by k-induction at depth 4 in under two seconds.
``make formal-selftest`` deletes the push address term or the drain term
from a copy of the new module, and the proof fails on each (search_hit at
steps 2 and 3), as it must. Both run in ``make test``.

The proof assumes reset in the first cycle, the same power-up contents in
both copies (entry address, data and role have no reset), and an opened
entry's role below 3, which is all that the book drives.

Mutant 29
---------

Sign-off's draw on the new RTL has one new survivor:

======= ================================================ ==================
mutant  change                                           status
======= ================================================ ==================
part 29 obr_node_queue.sv:157, ``fill_slot == 2'(index)`` equivalent in the
        inverted in ``next_filled``                      book (below)
======= ================================================ ==================

The mutant counts every valid entry but the one being filled as filled in
the next cycle, and leaves the one being filled unfilled. Only the match
bits read ``next_filled``; the entries' own filled bits are unchanged. Its
effect on a read issued in a fill cycle:

- Another entry would be taken for filled. But an entry is unfilled only in
  the cycle after its open, which is its fill cycle, and a bank opens at most
  one entry a cycle (one read a cycle), so every other valid entry is
  already filled. Nothing changes.
- The entry being filled (A, opened for a link read of P, N or T) would not
  match. A read of A's address in A's fill cycle would have to be a lookup,
  a refill or another link read. Lookup reads of P, N and T wait for the
  commit (``link_writes_node``), and the commit comes no earlier than the
  cycle after the fills, because ``link_have_*`` are registered in them. A
  refill reads a free node, and P, N and T are live. The link reads of one
  operation go to distinct nodes, since a tail equal to P or N is not read
  again (``tail_is_prev``, ``tail_is_next``).

So no read that the book can issue sees the mutant, and it is equivalent in
the partition. At the module level it is not, and ``make formal`` fails on
it: the proof's reference hits on A where the mutant does not.

The partition's other survivor, 25 (obr_mover.sv:382, ``resident_bank``),
is the equivalent mutant of Verification 2 (partition 25), in a file that
has not changed since 1.0.
