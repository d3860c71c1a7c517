Nyons-OBR plan
==============

Nyons-OBR rebuilds the order books of eight trading venues from decoded
market-data messages and tracks the queue position of our own resting orders.
It is one hardened partition, ``obr_part``, placed eight times as ``u_part_0``
to ``u_part_7``, and a top, ``obr_top``, which steers four feed streams and one
own-order stream, merges the position updates onto two outputs, holds the APB
registers and sequences the switched rail VDD_SW of venues 4 to 7. The kit is
ASAP7. The core clock clk_core runs at 900 MHz (1.111 ns) at SS, 0.63 V, 100 C.
The ports, message formats, registers and book rules are in the interface note.
This note is the specification of how the design meets them.

.. contents::
   :local:

Clocks, modes and resets
------------------------

=============== ========= ====================================================
clock           period    use
=============== ========= ====================================================
clk_core        1.111 ns  everything but the APB slave
clk_apb         10 ns     APB slave, asynchronous to clk_core
=============== ========= ====================================================

We have two modes. ``func`` times both clocks at their periods. ``shift`` times
every clock at 10 ns with scan_en = 1 and test_mode = 1.

rst_core_n and rst_apb_n are asserted asynchronously and released through a
two-stage synchronizer in their own clock. Behind the synchronizer every
register has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each partition gets its own rst_n, a registered copy of the
synchronized rst_core_n ORed with the sequencer's reset hold for that venue.

One synchronizer output cannot reach registers across the 926 um die in a
cycle. The synchronized rst_core_n therefore feeds five regional copies (the
control block, the west edge, the west taps, the middle stages and the east
half), cleared asynchronously with it and released one edge later. Every
clk_core register of the top takes one of them, so the domain still leaves
reset on a single edge. The taps load their reset registers from their own
region's copy. The APB acknowledge and its held data keep their value through
a clk_core reset, as the APB section describes. Each copy, and each of the
tap's two registers, is a single kit flop instantiated in the RTL, because
synthesis merges equal registers even when they are marked keep. Inside the partition rst_n is registered once at the
pin before it fans out. Only the configuration request register and the
update credit register take the pin itself, so a request or a credit in the
first cycle after the reset ends is kept, and the logic behind them leaves
reset on the edge that loads them.

Partition
---------

Memories
~~~~~~~~

=========== ================ ========= ===============================================
memory      macro            word      content
=========== ================ ========= ===============================================
H0, H1      fakeram_256x128  2 ways    per way: valid, order ID (48), node (9)
N0, N1      fakeram_256x128  one node  valid, side, level (8), quantity (32), sequence
                                       (48), prev (9), next (9); N0 even nodes, N1 odd
L           fakeram_256x64   one level non-empty, total (41), tail (9), head (9)
=========== ================ ========= ===============================================

The node and level word layouts are those of BOOK_DATA in the interface note.
A hash way is {valid [57], id [56:9], node [8:0]}, way 0 in bits 63:0 and way 1
in bits 127:64. Node n lives in bank n[0] at word n[8:1].

The SRAMs are single-ported with one access a cycle, and have no write mask, so
every change is a read of the whole word followed by a write of the whole word.
Read data arrives 218 ps after the clock (240 ps with the 10% derate for a
typical-only view). Every SRAM output is used or registered in the cycle in
which it arrives, because the macro's output is only valid for that cycle.

The hash indices come from a CRC-16 of the 48-bit ID (polynomial 0x1021,
initial value 0, most significant bit first): h0 is its low byte and indexes
H0, h1 its high byte and indexes H1. We avoid a plain XOR fold of the bytes,
because IDs built as a gateway number in the upper bytes and a counter in the
lower ones cancel in both folds and crowd one hash set. The CRC is an XOR tree of five levels and is formed in E0.

Structure
~~~~~~~~~

The partition has a hash front end and a book back end joined by a two-entry
book queue.

- ``obr_ingress``: input registers, the 4-entry event FIFO and 3-entry own FIFO
  with credit return, and an arrival-order queue that says which stream is
  older. It issues the oldest operation and numbers it.
- ``obr_hash``: the front end. Four-cycle slots for events: hash indices and
  level in E0, H0 and H1 read and stash compare in E1, tag compares, way select,
  free way and node allocation in E2, hash write in E3. Also the stash, the
  resident mover (``obr_mover``) and the queue of executes not yet settled
  (``obr_exec_queue``).
- ``obr_freelist``: per bank, the free chain's head and successor in registers,
  free counts, the refill read.
- ``obr_book``: the back end. Node and level accesses, the bank write queues
  (``obr_node_queue``) and the level write queue (``obr_write_queue``), link
  changes, level totals and the arrival sequence counter. It sends
  removal and own-order records to the own table.
- ``obr_own``: the own table of OWN_SLOTS slots, the record FIFO, the pending
  bits and the round-robin update sender with its credit counter.
- ``obr_cfg``: configuration registers, counters and the book read port.
- ``obr_init``: the init sweep.
- ``obr_sram_256x128`` and ``obr_sram_256x64``: wrappers of the macros.

Hash front end
~~~~~~~~~~~~~~

``obr_hash`` gives each event a slot of four cycles. A free-running counter
numbers the cycles of the slot from reset, and an event enters E0 only in
cycle 0, at most one a slot. Each of H0 and H1 therefore has a fixed use in
each cycle. The event reads in cycle 1 and writes in cycle 3, and the mover
reads in cycle 2 and writes in cycle 0, outside the event's read-to-write
window. The addresses, enables and data of H0 and H1 come from registers.

===== ============================ ========================================== ==========================================
cycle H0 and H1 port               event                                      mover
===== ============================ ========================================== ==========================================
0     mover write, one or both     E0: CRC of the ID, level and window test   its write goes out
      words
1     event read of H0[h0] and     E1: stash, execute and tail-bank lookups,  chooses its step and read addresses
      H1[h1]                       registered
2     mover read, one or both      E2: tag compares and decision on the       its read goes out
      words                        SRAM data as it arrives, registered
3     event write of the changed   E3: the write, the free-list pop, the      read data arrives, merged with the
      words                        stash change and the execute record        event's write, decision registered
===== ============================ ========================================== ==========================================

E2 compares the ID with the four ways and with the four stash entries (the
stash compare is made in E1 and registered). A hit gives the node index. The
outcome of each event is:

=========================== ============================== ===============================
event                       ID found                       ID not found
=========================== ============================== ===============================
add                         dropped, DROP_DUPLICATE        DROP_WINDOW outside the window,
                                                           else inserted, OP_ADD
delete                      removed, OP_DELETE             dropped, DROP_UNKNOWN
execute                     OP_EXECUTE, no hash change     dropped, DROP_UNKNOWN
replace, new price in the   OP_REPLACE, no hash change     inserted as an add, OP_ADD
window and quantity > 0
replace, other cases        removed, OP_DELETE             dropped, DROP_UNKNOWN
=========================== ============================== ===============================

An add of a live ID outside the window counts as DROP_DUPLICATE. A dropped
event keeps its operation number but never reaches the book queue.

An insert takes the word with more free ways, H0 on a tie, and way 0 before
way 1. With both words full it takes the lowest free stash entry. Its node comes
from the bank opposite the level's tail in the 256-bit tail-bank table, or from
the other bank when that one cannot pop. An insert that finds neither word nor
stash with room waits in E2 while a place is about to be freed (below). The add
is dropped (DROP_FULL) when neither word nor stash has room and no place is
about to be freed (STATUS bit 1), or when both chains are empty and no delete
or execute is left in the back end (STATUS bit 2), and sets both bits when both
hold. A remove clears the ID in every way of both words that holds it and in
every stash entry that holds it. The H write in cycle 3 is:

=============================== ==============================================
outcome                         write in cycle 3
=============================== ==============================================
insert into a word              that word, with the new entry in its way
insert into the stash           none, the stash entry is written
remove                          each word that holds the ID, those ways cleared
any other outcome               none
=============================== ==============================================

The write data is formed from the valid bits and the event type only. The tag
compares decide only the write enables and which ways are cleared, and the
clears are applied to the registered data on its way into the SRAM. The compare
path thus starts at the SRAM output and ends in a few registers. The pop,
the stash change and the execute record are registered in E2 and take effect at
the end of cycle 3, together with the SRAM write.

E2 holds the event when one of these is true, and the slot is then repeated from
E1 with the level of the first pass:

- The event's hash indices equal those of an unsettled execute (below).
- The event is an execute and the execute queue is full.
- The book operation of the previous event is still waiting for the book queue
  in cycle 1.
- An insert has room but neither bank can pop, while a chain holds nodes or a
  delete or execute is still in the back end. An add is thus never dropped
  while a node is free or about to be.
- An insert finds no free way in either word and no free stash entry, while a
  place is about to be freed. That is the case when the mover's step in this
  slot is a copy or a clear (``move_step``), or when in E1 an execute of the
  queue was unanswered or whole and not yet removed (``unsettled``), or a
  valid stash entry was marked (``stash_placeable``). A write that clears a way
  of one of an entry's two candidate words, the event's in cycle 3 or the
  mover's in cycle 0, marks the entry. Filling the entry, or the mover's place
  step on it in cycle 3, unmarks it. Each of these conditions ends without new
  events, so the repeat ends. An add is thus dropped for lack of a hash place
  only when no place is free or being freed by a step under way, and STATUS
  bits 1 and 2 are set only by an add that is dropped. A move that the mover
  has not yet begun is not waited for: an add in the slot of a place step that
  goes on to a successful move, or before the mover has tried the movable
  resident, is dropped, although the move frees a stash entry later.

The window test avoids a 33-bit subtract. With the price and BASE split at bit
5, the price is in the window when its high bits equal those of BASE and its
low bits are not smaller, or when its high bits equal BASE's high bits plus one
and its low bits are smaller. The offset is the difference of the low bits.

Executes and removals
^^^^^^^^^^^^^^^^^^^^^

Each execute sent to the book enters a 4-entry queue with its ID and its 16-bit
hash indices. The back end answers executes in order with exec_done, and with
exec_whole when the order is gone. A partial execute is settled by its answer.
A whole one stays until the mover has removed its ID. E2 holds any event whose
hash indices equal those of an unsettled execute, which covers every event on
the same ID (another ID with the same indices only waits longer). An add that
finds no hash place waits while any execute is unsettled, whatever its indices,
because an unanswered execute may turn out whole, and the mover's removal of a
whole one frees a way or a stash entry.

Mover
^^^^^

The mover takes one step a slot: its read in cycle 2, its decision in cycle 3
and its write in cycle 0 of the next slot. In cycle 3 the event's write of the
same word, if any, replaces the read data. A removal goes before any move step.

=========== ========================================= ============================================
step        read in cycle 2                           decision in cycle 3, write in cycle 0
=========== ========================================= ============================================
removal     H0[h0(x)] and H1[h1(x)] of the executed   every way holding x is cleared, every stash
            ID x                                      entry holding x is cleared, the execute is
                                                      settled
place       both candidate words of stash entry s     s goes into a free way of the word with more
                                                      free ways (H0 on a tie) and leaves the stash.
                                                      With both words full a resident r of them is
                                                      chosen and nothing is written
copy        r's other word                            r goes into its first free way. With no free
                                                      way, or r removed since it was chosen, the
                                                      move ends
clear       r's own word                              s goes into r's old way if that way still
                                                      holds r or is free, and leaves the stash. If
                                                      s was removed meanwhile, r's old copy is
                                                      cleared. If another ID took the way, s stays
                                                      in the stash
=========== ========================================= ============================================

Stash entries are tried in turn, so one entry that cannot be placed does not
block the others. The resident advances over the four ways once a round of
entries (when the entry picked is not after the one picked before), so every
entry meets every resident within four rounds. Between copy and
clear the resident sits in both words with the same node, so lookups still find
it and a remove clears both copies. The mover watches every event removal and
every removal of its own for the resident's ID until the copy is written, and
for the stash entry until it is placed, and gives up the step when one comes.
A removal of the resident after the copy needs no watch, because it clears both
copies and the clear step then finds the way free. A resident may belong to an
unsettled execute, because the removal of that ID searches both candidate words
and the stash, wherever the mover has put it. No second copy outlives a move.

An add that finds no hash place waits in E2 while the mover is in its copy or
clear step, because a move that gets past its copy frees its stash entry at the
clear. It also waits while a stash entry is marked, which it is from a write
that clears a way of one of its candidate words until the mover's next place
step on it, because that step may then place the entry and free it.

Book back end
~~~~~~~~~~~~~

``obr_book`` works on two operations at a time, in order. The younger one is in
the lookup stage and the older one in the link stage. A two-entry book queue
sits in front of the lookup stage, which takes an operation from it and issues
its first read in the same cycle, so the queue adds no cycle on an idle
partition. op_ready is 1 while the queue has room.

- Lookup stage: reads X (delete, execute, replace) and the new level in L (add,
  replace), both in the same cycle when their ports are free. A replace reads
  the new level before it is known to be a size cut, because X's word decides
  that. An own order reads its level, and a BOOK_SEL read reads its word.
- Transfer: an operation that removes X pushes X to its free list in the
  cycle in which it enters the link stage.
- Link stage: reads P and N (when X leaves its place), T (when an order is
  appended) and the old level, then commits. The commit forms every new word,
  releases the node writes to the bank write queues and the level writes to the
  L write queue, pushes the record for the own table and advances the sequence
  counter.

Schedule
^^^^^^^^

Data from an SRAM arrives in the cycle after its read. It is merged with the
newest match of its write queue and, in that cycle, registered (lookup reads) or
written into its queue entry (link reads). It is used from the next cycle. The flags that steer the link stage (X has a prev or a next, the
execute is whole, the replace is a size cut or a re-queue on its own level) are
formed from the arriving word on its way into the register.

===== ============================================= ==========================================
cycle lookup stage                                  link stage
===== ============================================= ==========================================
0     X and L(new) reads
1     data registered, flags formed
2     transfer to the link stage, when it is empty  first link reads (one per bank, and L)
      or commits in this cycle
3                                                   data in the queue; second read on a bank
4                                                   commit, when every word is in and the
                                                    queues and the record FIFO have room
===== ============================================= ==========================================

The next operation's link reads start in the commit cycle, and its lookup reads
start in the cycle after the transfer. An operation that needs one read a bank
in the link stage therefore takes 3 cycles of the back end, and one that reads
two words of one bank takes 4. The front end gives one event every 4 cycles, so
the back end keeps up and the book queue absorbs the slower cases.

Accesses per operation
^^^^^^^^^^^^^^^^^^^^^^

Node n is accessed in bank n[0]. Reads of one bank in the same stage go out one
a cycle in the order P, N, T. Every write waits in the write queue of its bank
and reaches the SRAM later.

=============================== ============== ====================== ======================================
operation                       lookup reads   link reads             writes queued at the commit
=============================== ============== ====================== ======================================
add of F                        L(new)         T if L(new) non-empty  F, T; L(new)
delete, whole execute           X              L(old), P, N           X (freed), P, N; L(old)
execute, partial                X              L(old)                 X; L(old)
replace, size cut               X, L(new)      none                   X; L(new)
replace, re-queue on another    X, L(new)      L(old), P, N, T        X, P, N, T; L(old), L(new)
level
replace, re-queue on its level  X, L(new)      P, N, and T unless it  X, P, N, T, one word each; L(new)
                                               is P or N
own order                       L              none                   none
BOOK_SEL                        the word       none                   none
=============================== ============== ====================== ======================================

P and N are read only where they exist (P = X.prev != X, N = X.next != X). The
free-list refill reads the head of a chain on its own, outside both stages. A
freed node is written with every field 0 except next, which holds the head that
the free list gives in the cycle of the push, or X itself when that chain is
empty. A level that becomes empty is written with head, tail and the non-empty
bit 0, and its total is then 0.

Links and totals
^^^^^^^^^^^^^^^^

A node that leaves its place gets P.next = N and N.prev = P, where a missing
neighbour is replaced by the written node's own index (so P becomes the tail,
or N the head).
An appended node X gets X.prev = T, X.next = X and T.next = X, or X.prev = X and
head = X on an empty level. A re-queue on its own level unlinks first and
appends to the level as it stands after the unlink:

=============================== =============================== ===============================
X on its level                  tail that receives X            words written
=============================== =============================== ===============================
alone                           none                            X, level
the tail, with a prev           P                               X, P (next = X, unchanged)
second to last                  N                               X, P, N (prev = P, next = X)
elsewhere                       T                               X, P, N, T
=============================== =============================== ===============================

Writes of one operation to the same node are merged into one word. The level
total changes by one 41-bit addition in the commit. Its operand is formed a
cycle earlier: the new quantity for an add or a re-queue to another level, and
new minus old quantity (sign-extended) for a size cut or a re-queue on its own
level. The old level loses the removed quantity r. Every other arithmetic
result (r, the quantity left by a partial execute, new minus old) is a 33-bit
subtraction made in the transfer cycle.

Hazards
^^^^^^^

The link-stage operation writes a set of nodes and levels that is known when it
enters the stage: X (or F), P and N if X leaves its place, T if a node is
appended, the old level and the new level. A lookup read of a node or level in
that set is held until the commit. It may go out in the commit cycle itself,
because its data returns one cycle later, when the commit's words are in the
queues, and the queue search gives it the new word. Link reads start no earlier
than the commit of the older operation, so they always see its writes. A read
of the lookup stage never passes a write of an older operation, and no write
reaches a node before an older operation has read it, because every write waits
in a queue behind the commit of its own operation.

Own orders and BOOK_SEL reads wait until the link stage is empty. The own
order's record then follows every older record, carries the sequence counter
after every older add and re-queue, and sees every older level write. An own
order also waits until the record FIFO has room, so its record can be pushed in
the cycle in which its level arrives.

Write queues and port priority
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each node bank has a 4-entry write queue (``obr_node_queue``) and L has a
2-entry one (``obr_write_queue``). A link read opens an entry at the tail of its
bank's queue and the word it reads fills that entry. The commit closes every
open entry with its new links (next for P and T, prev and perhaps next for N)
and queues X's word behind them. The words that the link stage reads are
therefore held only in the queue, and a commit needs room for X's word alone.
A link read waits while its queue has no free entry after the word that a
commit queues in the same cycle. One operation opens at most three entries of
a bank, so the older closed entries always drain to make room.

Reads search their queue when the data returns, and the newest matching entry
that holds a word replaces the SRAM word. The address is compared in the cycle
of issue, against the entries as they will stand at the return, and the four
match bits are registered, so the return cycle starts from registers. An open
also writes an entry's address, but that entry is still unfilled at the return
and cannot match, so only a push's new address is compared. An open entry holds the word as it
stood when it was read, which is the newest one until its commit. Only closed
entries drain, oldest first.

A bank port serves, in order of priority: link reads, the free-list refill read,
lookup reads, and then a drain. A read whose word is in the queue at issue skips
the SRAM and takes the word from the queue on return, and the port can drain in
that cycle, except when the oldest entry holds the word being read. The L port
serves the old-level read, then the lookup read, then a drain, with the same
skip. Drains thus use every cycle without a read. A commit that waits for room
always gets it, because the link stage then issues no read and the lookup stage
has at most two.

A refill request (refill_req, refill_node) is taken when none of that bank is
open, and answered with a one-cycle refill_valid and refill_next, searched in
the queue like any other read. The earliest answer comes 2 cycles after the
request.

Sequence, records and hints
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The arrival sequence counter is advanced by the commit of an add or re-queue,
which takes the value before the advance. An own order takes the value without
advancing it, so the next add is younger than the own order.

The commit pushes one removal record when it removes r > 0 from an order at its
place: the whole quantity for a delete, min(e, quantity) for an execute, old
minus new for a size cut, and the old quantity for a re-queue. The record holds
the old level, the order's old sequence, r and the operation number. An own
order pushes its record in the cycle in which its level word arrives, with the
level total and the sequence counter.

Each execute gives one exec_done pulse in the cycle after its commit, with
exec_whole = 1 when the order was removed. A commit that moves a level's tail
writes one tail-bank hint. A re-queue to another level can move two tails, and
the old level's hint then leaves in a later cycle. The live count rises at the
commit of an add and falls at the commit of a removal.

Bank load
^^^^^^^^^

Without a write mask every changed node word costs a read and a write. A
re-queue to another level changes four words (X, P, N and T), so it needs 8
node accesses and 4 level accesses (L(new) and L(old), each read and written).
A slot gives each bank port 4 cycles and the L port 4 cycles. A run of such
re-queues can therefore reach one event every 4 cycles only if the four words
split two and two between the banks and the L port is busy in every cycle. When
all four share a bank, that bank needs 8 cycles a slot. These are findings S6
and C6 of the design review. Finding F1 (a full node store) has another cause: the
add waits for the delete's commit before it has a node.

We studied the bank load in a model, ``model/bank_model.py``, and worked six
changes through it, some of them in more than one size. None reaches 4.00
cycles per event on every pattern within the area that is left. One of them
(E) removes F1, and the partition has a variant of it (the push at the
transfer, under Free lists). The bank-bound patterns stay listed as rate
exceptions with the figures below.

The model
"""""""""

The model keeps a book with node indices, the free chain of each bank and the
256-entry tail-bank table, under the allocation rules of the hash front end and
the free lists. Each operation is turned into its accesses as in the table of
accesses per operation: lookup reads, link reads one a bank in the order P, N,
T, and the words and levels queued at the commit. A cycle model then runs the
slot (E1 hold, E2 node choice and node wait, E3 pop), the book queue, the
lookup and link stages, the port priorities, the 4-entry bank write queues, the
2-entry level queue, the queue search and skip, and the free-list refill with
its request register. It measures cycles per event as the bench does, over the
events of a marked window.

The model checks itself on every run and exits with status 1 when a check
fails:

- after each operation, the lists of the touched levels, walked forward through
  next and back through prev, equal the order lists and totals of the
  functional model (``model/obr_model.py``) fed with the same events;
- at the end, every node is either live or on exactly one free chain of its own
  bank, and the two chains and the live orders add up to 512;
- every read sees the writes of every older operation, counted by word in
  operation order, and every word and level ends with its last write;
- operations commit in order and no queue exceeds its depth.

A copy with the N.prev update removed from the unlink fails the first check
("prev links disagree with next links"), and a copy without the lookup hold on
the link stage's write set fails the third.

``python3 model/bank_model.py`` prints the table of patterns and candidates in
about 40 seconds. ``--detail`` adds the accesses per port and event,
``--list PATTERN`` lists the accesses of each operation of a run, ``--cases
DIR`` writes the baseline runs as cases of ``obr_part_tb``, and ``--bank-queue
N`` changes the depth of the bank queues.

Calibration
"""""""""""

We wrote the baseline runs as bench cases (``--cases``, in a scratch folder) and
ran them on the 1.0 RTL with ``obr_part_tb``. Each case ends by reading back, through BOOK_SEL, the
links of every live node and the head and tail of every level. All of them
matched the model, so the model places nodes exactly as the RTL does. Three
cases also failed the bench's BOOK_SEL latency check, which is noted at the end. The last
column gives the figures that the README's table of targets quotes.

============================= ======= ============ ===========================
pattern                       model   RTL bench    figure quoted for the RTL
============================= ======= ============ ===========================
requeue_shared_bank           5.42    5.37         5.6 to 7.5
requeue_shared_bank_with_node 8.97    8.91
requeue_own_level             5.38    5.31
even_only_mixed               4.73    4.73         4.6
full_store_delete_add         6.01    5.99         6.00
worst_requeue                 7.21    7.18
mixed_traffic                 4.00    4.00
warm_requeue                  5.07    5.07
workload_replay               4.00    4.00         4.00 (the workload run)
============================= ======= ============ ===========================

The model is within 0.07 cycles of the bench on every stream. The quoted 5.6
to 7.5 lie between our runs with X outside the shared bank (5.4) and with X in
it (8.9), as a run that mixes the two placements would. The even-node figure
moves with the mix of operations. Ours has about 30% adds, 30% deletes and
whole executes, 10% partial executes, 10% size cuts and 20% re-queues.

The calibration also showed one behaviour that the plan does not state. After a
pop, a bank's successor becomes valid 5 cycles later, but the next slot's E2
comes 3 cycles after the pop. Back-to-back adds therefore alternate banks
whatever the tail-bank table says. A burst of adds spread round-robin over an
even number of levels builds every list in one bank, and over an odd number it
builds alternating lists. Candidate F below removes this.

Patterns
""""""""

Each re-queue pattern picks cold orders (none of X, P, N or T touched in the
last six events, nor the level in the last two), so that a small store of
recent words cannot help.

============================= ============================================================ ======
pattern                       events in the measured window                                events
============================= ============================================================ ======
requeue_shared_bank           re-queues to another level, P, N and T in one bank and X in  166
                              the other, while such an order exists (23 levels of 12)
requeue_shared_bank_with_node the same with X in that bank too, on lists left in N0 by     400
                              deleting the odd nodes
requeue_own_level             size increases that re-queue at the tail of the own level,   124
                              P, N and T in one bank and X in the other
even_only_mixed               mixed traffic on 138 orders in even nodes, with all 256 odd  600
                              nodes held on parked levels
full_store_delete_add         alternating delete and add with 512 live orders              300
worst_requeue                 the cold re-queue that loads N0 most in the candidate's own  400
                              layout, on lists thinned by random deletes
mixed_traffic                 mixed traffic on alternating lists, for reference            600
warm_requeue                  the second order of a level moved on in a rota of four       400
                              levels, for reference (every word comes back within 4
                              operations)
workload_replay               the events of the bench's workload case                      1,200
============================= ============================================================ ======

Under A the orders that move land opposite their new tail, so the one-bank run
of requeue_shared_bank_with_node ends after 26 re-queues instead of 400.

Candidates
""""""""""

A. An add or re-queue takes its node from the bank opposite its new tail, and a
   re-queue moves the order to that node and frees the old one. The replace
   takes a node in E2 as an add does, and the hash write in E3 puts the new
   node into the hit way.
B. A node's prev lives in the spare bits of the other bank's word at the same
   address (node n's prev in bank n[0] xor 1, word n[8:1]). The lookup reads
   both words. B reads the partner word again in the link stage when it must
   write it, and BH holds it from the lookup to the commit.
C. The write queue keeps drained words searchable until their entry is reused
   (C0), and C2, C4 and C8 add a store of that many recently read or written
   words, searched after the queue.
D. C0, and a queued write is dropped when a newer write of the same word is
   queued behind it.
E. An add that finds no node ready in either bank takes the node of the
   youngest delete still in the back end, and that delete does not push it.
F. The free list requests the refill read in the cycle of the pop, for the node
   that becomes the head, instead of a cycle later.

The model's cycles per event, with the baseline's RTL figures above:

============================= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
pattern                       base  A     B     BH    C0    C2    C4    C8    D     E     F
============================= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
requeue_shared_bank           5.42  6.14  6.41  5.22  5.42  5.42  5.42  5.42  5.42  5.42  5.54
requeue_shared_bank_with_node 8.97  7.81  5.97  5.97  8.97  8.97  8.97  8.97  8.97  8.97  8.97
requeue_own_level             5.38  6.21  6.39  5.18  5.38  5.38  5.38  5.38  5.38  5.38  5.41
even_only_mixed               4.73  5.11  4.22  4.22  4.73  4.72  4.73  4.66  4.73  4.72  4.73
full_store_delete_add         6.01  6.01  6.01  6.01  6.01  6.01  6.01  6.01  6.01  4.00  6.01
worst_requeue                 7.21  6.32  7.58  7.28  7.21  7.21  7.21  7.21  7.21  7.21  8.03
mixed_traffic                 4.00  4.00  4.03  4.01  4.00  4.00  4.00  4.00  4.00  4.00  4.00
warm_requeue                  5.07  5.31  5.44  4.62  5.07  5.07  5.07  5.06  5.07  5.07  4.81
workload_replay               4.00  4.00  4.00  4.00  4.00  4.00  4.00  4.00  4.00  4.00  4.00
============================= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Each candidate's worst pattern, with its accesses a port per event as the
model counts them (reads that the queue serves without the SRAM included, so a
row can exceed the port's one access a cycle), and its cost. A flop with its mux is taken as 0.29 um2
and a logic cell as 0.135 um2. About 90 um2 (310 flops) is left in the
partition, so a change of more than about 250 flops' worth needs area
recovered elsewhere.

========= ============================= ===== ===== ===== ====== ============== =======
candidate worst pattern                 N0    N1    L     cycles flops' worth   um2
========= ============================= ===== ===== ===== ====== ============== =======
base      requeue_shared_bank_with_node 8.00  0.00  4.00  8.97   0              0
A         requeue_shared_bank_with_node 8.23  1.77  4.00  7.81   119            34
B         worst_requeue                 7.17  3.83  4.00  7.58   209            61
BH        worst_requeue                 6.88  3.12  4.00  7.28   345 (over)     100
C0        requeue_shared_bank_with_node 8.00  0.00  4.00  8.97   27             8
C2        requeue_shared_bank_with_node 8.00  0.00  4.00  8.97   388 (over)     112
C4        requeue_shared_bank_with_node 8.00  0.00  4.00  8.97   749 (over)     217
C8        requeue_shared_bank_with_node 8.00  0.00  4.00  8.97   1,471 (over)   427
D         requeue_shared_bank_with_node 8.00  0.00  4.00  8.97   58             17
E         requeue_shared_bank_with_node 8.00  0.00  4.00  8.97   25             7
F         requeue_shared_bank_with_node 8.00  0.00  4.00  8.97   11             3
========= ============================= ===== ===== ===== ====== ============== =======

The costs are estimates from the registers and muxes that each change adds.
None of them has been synthesized.

What bounds each
""""""""""""""""

Base. X, P, N and T in one bank put 8 accesses on it a slot, so the run takes
at least 8 cycles an event. The model gives 8.97 because the next operation's
lookup read of X waits behind the link reads of the same bank. With X in the
other bank the ports are balanced (4.05 accesses a slot on the busier one) and
the run is bound by the link stage instead. Its three reads of one bank go out
in three cycles, and the 4-entry queue of that bank still holds the previous
same-bank operation's three words. With 6-entry queues (``--bank-queue 6``) the
figure falls from 5.42 to 4.97 and the one-bank run sits at its bound (7.97),
but two more entries a bank cost about 720 flops' worth.

A. A re-queue now reads X, writes X freed and writes its new node, besides P, N
and T. When all but the new node share a bank, that bank still has 8 accesses a
slot. A keeps such runs short, because each order that moves lands opposite its
tail, but it adds a write to every re-queue and to every size cut (the node
taken in E2 goes back to its chain), so it loses wherever the banks were
balanced. Back-to-back replaces also meet the refill latency above, which can
send every second one to the tail's own bank. Its hazards are these.

- The hash write in E3 must put the new node into the hit way, from the
  registered hit bits as the clears are applied.
- The mover must watch re-queues of its resident as it watches removals, or a
  copy written with the old node points at a freed node.
- A re-queue's freed word and new node can fall in one bank with P, N and T,
  which is five entries. The freed word (an address and a next field) therefore
  needs a register of its own a bank.
- At a full store a replace finds no node and re-queues in place.

B. X's own word and its partner word each take a read and a write, and B reads
the partner word a second time to write X.prev. Every re-queue thus puts 2 or 3
accesses on each bank before P, N's partner word and T add 2 each where they
fall. The one-bank run drops from 8 to 6 accesses a slot (5.97), and the
even-node book from 4.73 to 4.22. The worst case moves to P and T in one bank
with N in the other, which gives 8 or 9. An add must now read and write F's
word (it holds F's partner's prev) and F's partner word as well as T, three
words instead of one read and two writes, so mixed traffic rises to 4.03. BH
saves the second read. It is better than B on every re-queue pattern but the
one-bank run, where both give 5.97, but holding the partner word costs 117 more
flops and takes it over the area. The hazards are
these.

- Every held node word grows from 108 to 117 bits: the 8 queue entries, the
  lookup register and the link stage's copy.
- The commit must close an entry with the partner's prev field, and a BOOK_SEL
  node read must read both banks.
- The lookup waits until both bank ports are free in one cycle.

C. A store saves a read only when the word was read or written recently. Each
operation touches about eight words, and the queue already keeps the last four
writes of each bank, so a store of k words reaches back about k/8 operations.
Our cold patterns touch no word twice within six events, and even the warm rota
(every word back within four operations) is out of reach of C8 (5.06 against
5.07). C0 costs little but finds few kept words, because the queues are
nearly full on these patterns. C2 is already over the area. The store must hold the newest
version of each word (it is refilled on every drain and searched after the
queue), and a kept entry that a read in flight will take its data from must not
be reused before the return.

D. A write can be dropped only when the same word is written twice while the
first is still queued, which needs a reuse within about one operation. No
pattern has one. A dropped entry must be one that a newer entry already holds
in full, so the drop is made at the newer entry's close or push.

E. At a full store the add waits for the delete's commit, 12 cycles a pair.
Taking the delete's node in E2 removes the wait, and the pair then takes 8
cycles (4.00). E acts only when no bank can give a node, so it changes nothing
else (the even-node book, where the odd bank is empty and the even successor is
sometimes still being refilled, gains 0.01). Its hazards are these.

- It is used only for OP_DELETE, because the front end cannot tell a whole
  execute from a partial one.
- The delete's free push of that node is suppressed. Its freed write still
  reaches the bank queue ahead of the add's write, because the two commit in
  order.
- LIVE plus both FREE counts stays one short until the add commits, as for any
  add in flight.

The partition has a variant of E. The removed node is pushed to its free list
when the operation enters the link stage, which is the next add's E2, so the
add takes it as a pushed node and no hand-over logic is needed. It serves
whole executes too, since the link stage knows the execute is whole. The
partition bench's full_store case reads 4.00 in its delete-and-add and its
execute-and-add windows (5.99 on the 1.0 RTL).

F. Requesting the refill with the pop lets a bank give nodes in back-to-back
slots, so bursts of adds follow the tail-bank table. That changes layouts but
not the bound, since the worst patterns are built by deletes. It helps the warm
rota (4.81) and loses on the greedy re-queues (8.03), so we do not propose it
now.

Decision
""""""""

- No candidate reaches 4.00 on every pattern within the area. A re-queue to
  another level has no slack on the L port even with balanced banks, and 8
  accesses on one bank when X, P, N and T share it. Only fewer accesses would
  help, and a store of recent words cannot find the cold words of the worst
  patterns.
- The variant of E that the partition has brings the full-store delete and
  add and the full-store execute and add from 6.00 to 4.00 and changes no
  other figure of the bench.
- The bank-bound patterns stay listed with their figures and cause: 8.9 cycles
  with X, P, N and T in one bank, 5.3 to 5.4 with X in the other bank, and 4.7
  for a book held in even nodes. A, B and C are the three attempts. B is the
  only one that lowers the one-bank bound (to 6 accesses a slot), and it does
  so at the cost of the other re-queue patterns, of the add, and of most of the
  area that is left.
- The full store has a bank-bound case of its own. With the delete's X, P and
  N, the add's tail T and its node F = X all in one bank, each delete and add
  puts 9 accesses on that bank (X, P and N read and written, T read and
  written, F written) in the 8 cycles of two slots, so such a run is bound at
  4.5 cycles an event. It is derived here and has no bench window.

A BOOK_SEL read waits for every operation ahead of it, so the bank-bound runs
lengthen its acknowledgement too. Over a run of one-bank re-queues an operation
takes 9 cycles of the back end (8.9 above), and a single operation on the
even-node book up to 10, from the commit times of a run of the partition
bench's one_bank case. The interface note bounds the acknowledgement with 10
cycles for each of the six operations that can be ahead of the read.

Free lists
~~~~~~~~~~

Each bank keeps its free chain through the node's next field. ``obr_freelist``
holds, per bank, the head, the successor with a valid bit, and the count of
free nodes. A bank can give a node when its count is 1, when its successor is
valid, or when a node of that bank is pushed in the same cycle. The last node of
a chain needs no successor, because the count says it is the last.

The add chooses its node in E2, from the bank that the tail-bank hint names or
else the other one. It takes the node pushed to that bank in that cycle, if any,
and otherwise the bank's head. The pop follows at the end of E3 and always
takes the head, which by then is the chosen node. A push comes from the back
end in the cycle in which a delete or a whole execute enters the link stage,
ahead of its commit.

======================= ====================== ================================ =========
in one cycle            head                   successor                        count
======================= ====================== ================================ =========
pop                     the successor          not valid, refilled; after a     -1
                                               push, the one it displaced
push of f               f                      the old head, valid unless the   +1
                                               chain was empty
pop and push of f       f                      unchanged                        unchanged
refill answer           unchanged              the answer                       unchanged
push and refill answer  f                      the old head (answer dropped)    +1
======================= ====================== ================================ =========

A pushed node is usually popped by the next add, often in the slot right
after the push. The free list therefore keeps the successor that a push
displaces, with its valid bit (not valid while a refill is out), and a pop of
the pushed head restores it. The chain is then as it was before the push and
needs no refill read. Without this, a delete followed by two adds with the
other bank's chain empty held the second add for a slot, because the refill
answer for the restored head came after its E2.

The book writes a freed node with next = the head that ``obr_freelist`` gives
it in the cycle of the push. In a cycle that also pops, that head is the
successor, so the freed node is linked in front of the remaining chain. It is
marked empty when the chain has no node, or its last node is being popped, and
the book then writes next = the node itself. The book keeps that link with the
operation and writes the freed word at the commit, so until then the SRAM and
the write queue hold the node's old word. No read sees that old word, because
only a refill reads a free node, and it reads a chain's head only while the
successor is not valid. Right after the push the successor is the old head and
valid, and the next push, which could make the freed node a successor again,
comes no earlier than the commit, because a transfer waits for the link stage
to commit.

When the successor is not valid and the count is at least 2, the free list
sends a one-cycle refill request for the head's next field, one per bank at a
time. The answer fills the successor. A push while the request is out makes the
answer stale, because the old head has become the successor, and it is dropped.
The end of the init sweep loads head 0 and successor 2 in bank 0, head 1 and
successor 3 in bank 1, and 256 free nodes in each.

At rest the free counts of both banks and the live count add up to 512. During
traffic an add's node leaves its chain at the end of E3 and is counted live at
its commit, and a removed node rejoins its chain at the transfer and leaves the
live count at its commit. The sum is therefore one more than 512 while a
removal is between its transfer and its commit, and one less for each add
between its E3 and its commit.

Own table and updates
~~~~~~~~~~~~~~~~~~~~~

``obr_own`` holds OWN_SLOTS slots in flops. A slot has a valid bit, level, side,
own quantity, quantity ahead (41 bits), sequence, and a pending bit with its
reason and 13-bit tag. Records from the book enter a 4-entry FIFO, and the
record at its head is applied in one cycle when it can be applied in full.
rec_ready is 1 while the FIFO has room.

A removal record (level, sequence s, amount r, operation number) changes every
valid slot on its level whose own sequence is younger than s, when r > 0. Each
such slot gets ahead = max(ahead - r, 0), pending, reason AHEAD and the
operation number as its tag. Every slot compares the level and the sequence one
cycle early, for the record that will head the FIFO in the next cycle, and
registers the result, so the decision to apply starts from a register. The
subtraction is made in the cycle of the apply. Each slot thus has one 48-bit
compare and one 41-bit subtraction, in different cycles. Only an own record
changes a slot's valid bit, level or sequence, so a removal that follows an
applied own record waits one cycle for a new compare.

An own record changes the slot that the interface note's table gives, loads
ahead with the record's level total and seq with the record's sequence where
the order takes a new place, and sets pending with the reason and tag. A
CANCEL also sets ahead to 0 and keeps the level that the slot held, so its
update carries that level. A refused order goes into the one-entry reject
register with its slot field, its level field and its tag.

A record waits at the head of the FIFO while any slot that it would change is
pending, or, for a refused order, while the reject register is full. It is then
applied as a whole, so every change leaves in its own update, in order for each
slot. The wait always ends, because the sender depends only on credits.

The sender holds a credit counter of up to 15 credits, which upd_credit raises
and each update lowers. It is 0 after reset. In each cycle with a credit it
picks the next pending slot or the reject register in round-robin order after
the last one it picked, clears its pending bit, and loads the output register
with the update: slot, reason, level, ahead saturated at 2^32-1, and the tag.
upd_valid is 1 for one cycle per update, and update_pulse and reject_pulse give
one pulse per update sent and per order refused.

On an idle partition an own order takes 5 cycles from the cycle in which the
book queue takes it (op_valid) to upd_valid: L read, level word and record push,
slot loaded, sender pick, output register.

Operation order and own orders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``obr_ingress`` registers ev_valid, ev_data, own_valid and own_data at the pins
and writes them into the 4-entry event FIFO and the 3-entry own FIFO in the next
cycle. A 7-entry queue keeps one bit per waiting operation (1 for an own order),
with an event first in a cycle that brings both. Only the oldest operation
issues. Events and own orders take the next 13-bit operation number as they
issue:

- An event issues at the end of cycle 3 of a slot in which the slot becomes
  free, and enters E0 in cycle 0.
- An own order goes straight into the book queue when no event is in E0 to E3
  and the last event's book operation has been taken.
- A BOOK_SEL read takes the next issue turn ahead of waiting operations, under
  the same conditions as an own order, and takes no operation number.

An own order therefore never passes an older event and no younger event passes
it. On an idle partition an event enters E0 3 to 6 cycles after ev_valid, and
its book operation reaches the book queue 3 cycles later. Each FIFO entry freed
at issue returns one credit, a one-cycle pulse on ev_credit or own_credit. On an
idle partition an own order takes 7 cycles from own_valid to upd_valid:

===== ======================================================
cycle own order
===== ======================================================
0     own_valid and own_data at the pins
1     input register
2     issue into the book queue, operation number
3     lookup stage: L read
4     L data, own record into the record FIFO
5     own table: slot loaded, pending set
6     sender: update into the output register
7     upd_valid at the pin
===== ======================================================

Init sweep
~~~~~~~~~~

The init sweep owns every SRAM port from reset. With R the first cycle in which
the partition's registered reset is 1 (the cycle after rst_n rises at the pin),
it writes word i in cycle R+i for i = 0 to 255: H0[i] = H1[i] = 0,
L[i] = 0, and N0[i] and N1[i] as free nodes 2i and 2i+1 with next = 2i+2 and
2i+3 (nodes 510 and 511 point to themselves). init_done and STATUS[0] are 1 from
cycle R+256, and the free-list registers are loaded at the end of that cycle.
The 4 event credits leave in cycles R+258 to R+261 and the 3 own credits in
cycles R+258 to R+260.

Budgets
~~~~~~~

- Event rate: a slot is four cycles, so the front end takes one event every 4
  cycles. At a full store (512 live orders) an add can only take the node that
  an older delete or whole execute frees. With the delete's E0 in cycle 0, its
  operation reaches the book queue in cycle 3, X is read in cycle 4 and
  registered in cycle 5, and the delete enters the link stage and pushes X in
  cycle 6, which is the next add's E2. The add takes X there and keeps the
  slot. A push at the commit (cycle 8) held the add for one repeat, 12 cycles
  for each delete and add. The back end's link stage needs 3 to 4 cycles for most operations;
  node demand is about 2, 3 and 4 accesses a bank for an add, delete and
  re-queue against 4 a bank a slot, which the write queues smooth. An operation
  on a level that the previous one writes waits for that write, which may
  stretch the interval up to 8 cycles.
- The hash compare path: 240 ps to SRAM data, a 48-bit compare, way select and
  a 9-bit mux, into a register, within 1,111 - 33 ps less setup.
- Level totals: 41 bits, since 512 orders of 2^32-1 fit.
- Sequence wrap: 2^47 adds at one every 4 cycles take about 7 days.

Top
---

Spine
~~~~~

The spine runs west to east between the two rows of partitions. Every
interface to a partition is a valid with credit return, so spine stages can be
added without loss of rate. Every signal that passes between the regions below
leaves a register in one and enters a register in the next.

- West edge: the 2-entry input buffers of the four feed streams and the own
  stream, which are the port registers, the credit counters of every venue (4
  event and 3 own credits each), copies of every venue's live and off state,
  own steering, merge 0 and the upd1 port register.
- Stage 1 near x = 200 um, with the APB block and the sequencers below the
  north pins, and the taps of venues 0 to 3.
- Stage 2 west of the keep-out and stage 3 east of it, which carry the east
  half's signals through the corridor in both directions.
- East spine: taps of venues 4 to 7, clamps, clock gates, merge 1, and one
  return register beside each east tap.

Steering is decided on the head of each input buffer, and its result loads
stage 1, so it takes no cycle of its own. The registers on each path are:

=========== ======================= ============================================
venues      inward                  outward
=========== ======================= ============================================
0 to 3      stage 1                 return stage 1, merge 0 FIFO, upd0 port
                                    register (merge 0's output)
4 to 7      stages 1, 2 and 3       merge 1 FIFO, merge 1 output, return stage 2,
                                    upd1 port register
=========== ======================= ============================================

Merge 1's output crosses the corridor to return stage 2, which drives the upd1
port register 375 um away with no stage at x = 200. Credits and configuration
answers of venues 4 to 7 leave the partition through the clamps and the tap
into the venue's return register beside the tap, and go from there straight
to return stage 2, with acknowledge and error side by side. Rejects of venues
4 to 7 take return stages 3 and 2, since they are decided from stage 3 and
the tap's live register. Without the return register the path from a
partition's cfg_ack through the clamp, the tap and the OR of four venues to
return stage 3 ran about 450 um in one cycle and missed setup by 192 ps at
the tree stage. The register takes the place of return stage 3 on these
paths, so the credit round trip and the answer latency stay as they were.

The own-credit round trip of venues 4 to 7 is 9 cycles, from the send at the
west edge through the three inward stages, the partition's input register, own
FIFO, issue and credit register, the return register and return stage 2, back
to the counter. A venue therefore needs 3 own credits to take an own order every
4 cycles (3 in 9 cycles), and the partition's own FIFO has 3 entries. With 2,
one venue took at most one order in 4.5 cycles. Venues 0 to 3 have a shorter
loop.
Update credits of merge 0 go out through stage 1, and merge 1 drives its own
taps.

Own-order latency, in cycles from the transfer at own_valid and own_ready to
the update at the output, with no other traffic:

================================== ============= =============
step                               venues 0 to 3 venues 4 to 7
================================== ============= =============
input buffer                       1             1
spine stages inward                1             3
partition, own_valid to upd_valid  7             7
return stage 1                     1
merge FIFO                         1             1
merge 1 output                                   1
return stage 2                                   1
output port register               1             1
total                              12            15
================================== ============= =============

Both are within the 16 cycles of the specification. Merge 1's output register
cannot drive the upd1 pins itself, because that path is about 600 um long and
the outputs have a budget of 445 ps.

Taps
~~~~

Each venue has a tap beside its pins. The tap holds the partition's rst_n
register, which is low while the synchronized rst_core_n is low or the venue's
reset hold is set (for venues 4 to 7, the venue's or the group's). The
sequencers release a reset only while the clock runs and isolation is off, so
this register is also the venue's live state. The tap keeps two equal copies,
one for the partition's pin and one for its handshake masks, so that neither
carries the other's load. The west edge and the APB block
keep copies that change on the same edge.

The tap passes a handshake only while the venue is live. While it is not, the
tap forces the venue's upd_valid, credits and cfg_ack to 0, and the west edge
clears the venue's credit counters. A venue is ready for own orders after its
first own credit since its reset ended. An event that reaches the tap of a
venue that is no longer live is dropped there. FEED_DROPS counts only the
events dropped at the west edge.

Feed steering drops an event only for a venue that is off, which means that its
VENUE_EN bit is 0 or, for venues 4 to 7, that the sequencer is in OFF or
DRAIN. The west edge registers this off state from VENUE_EN and the sequencer
state. A venue that is coming up after a reset, an enable or a power-up, or
that is still in its init sweep, is not off but holds no credits. Its events
therefore wait at the head of the buffer and hold up the pair until its first
credits arrive. When a VENUE_EN bit is cleared, the off copy is set one cycle
before the live copy falls, so the head is dropped at the west edge and never
sent into the reset.

An own order for a venue that is not live or not ready is not sent to the
partition, but it still travels with the own-order stream as a reject. The
stream carries every order to stage 3. An order that reaches the tap of a venue
that is no longer live becomes a reject there, and every reject leaves stage 3
with the order's venue, slot and level. Rejects therefore reach merge 0 one a
cycle at most, in the order in which their orders left the input buffer.

A configuration request that reaches a venue that is not live is answered with
an error by the tap. The tap also remembers a request that it has passed and
that is not yet acknowledged, and answers it with an error if the venue stops
being live first. Every request thus gets exactly one answer.

Merges
~~~~~~

Each output has a 2-entry FIFO for each of its four venues and a round-robin
arbiter that sends one update a cycle. The merge fills in the venue field, and
its output data is 0 in a cycle without an update. A FIFO grants one update
credit for each entry it frees. After a venue's reset it grants one for each
free entry once the venue has sent its first own credit, because a partition
holds no update credit after its reset and sends no update before its init
sweep ends.

Merge 0 has a fifth input, an 8-entry reject FIFO. Any own order can come back
as a reject, five cycles after it leaves the input buffer, so an order leaves
only when the FIFO has room for it and for every order still on its way there.
While an order is held for room, own_ready falls once the buffer is full. Five
orders in flight and the one leaving need six entries, so with eight the
reservation holds no order while the FIFO is empty.

APB and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave in clk_apb latches an access and raises a request level. The core
side synchronizes it, performs the access on the top registers or over the
configuration bus, and raises an acknowledge level with the read data and error
held. The slave synchronizes the acknowledge, ends the access with PREADY and
drops the request; the core side drops the acknowledge when it sees the request
fall. The APB data crosses as held data qualified by the synchronized request
and acknowledge.

- The slave starts an access only while the synchronized acknowledge is low,
  and only from the second clk_apb edge after its reset, when its synchronizer
  shows the true level. An acknowledge left over from before a reset of
  clk_apb, which clk_core may hold through its own reset, is thus never taken
  for a new access.
- A reset of the slave drops the request but keeps the access's address, data
  and direction on that edge, and clears them only on a later edge of the
  reset. clk_core may start the access while its synchronizer still shows the
  request, and then performs that access, never one of mixed fields.
- If the request falls before the core side has answered (a clk_apb reset),
  the core side finishes its own work and returns to idle without an
  acknowledge.
- An answer already given survives a reset of clk_core. The acknowledge and
  its data are held through the reset and dropped when the request is seen
  low, from the second cycle after the reset, when the request synchronizer
  has filled. An access that was not yet answered is performed after the
  reset.

The core side sends one cfg_req pulse at a time, with cfg_we, cfg_addr
(paddr[7:2] and two zero bits) and cfg_wdata, to the taps of venues 0 to 3
directly and to those of venues 4 to 7 through stages 2 and 3. It then waits
for the tap's answer, without a time limit, because a BOOK_SEL write is
acknowledged only when the word is read. An error answer ends the access with
PSLVERR = 1 and PRDATA = 0.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer runs in clk_core on VDD. Its state for the switched group:

=============== ==== ====================================================
state           code outputs
=============== ==== ====================================================
OFF             0    isolation on, reset held, clocks off
CLOCK           1    clocks on, reset held, for 16 cycles
RELEASE         2    isolation off, reset held, for 2 cycles
ON              3    isolation off, reset released, clocks on
DRAIN           4    isolation on, reset held, clocks on, for 16 cycles
=============== ==== ====================================================

OFF goes to CLOCK when PWR_CTRL[0] and the synchronized pwr_good are both 1.
ON goes to DRAIN when PWR_CTRL[0] is 0, and DRAIN to OFF after 16 cycles.
While the synchronized pwr_good is 0, every state goes to OFF in the next
cycle, so a rail that was never good keeps the group off whatever the other
registers hold. A fall of the synchronized pwr_good clears PWR_CTRL[0], and
sets the power-lost bit if the state is not OFF. The path from the pwr_good
pin to the synchronizer's first stage is bounded to one clk_core period, so
that stage captures a fall on the second edge after the fall at the pin at
the latest, or the third when it goes metastable and resolves to the old
level. The synchronized pwr_good follows on the next edge. The isolation,
clock enable and reset hold registers are loaded with the outputs of the next
state, on the same edge as the state, one edge later again. Their east
copies, which drive the clamps, the clock gates' enables and the taps' reset
registers, follow on the fifth edge after the fall at the latest (5.6 ns), or
the sixth (6.7 ns) with a metastable first stage, and the clock gates block
every later edge. The clamps' enable reaches the clamps within the next
period, so the clamps are closed within 6.7 ns of the fall, or 7.8 ns, and the
board must drop pwr_good at least that long before VDD_SW leaves its range.

Each venue has an enable sequencer for its VENUE_EN bit. It holds the reset
with the clock running for 16 cycles after the bit is set, and again for 16
cycles before the clock stops when the bit is cleared. For venues 4 to 7 the
clock gate's enable is the venue's clock enable and the group's, and the reset
is held while either holds it.

Every register of the sequencers is kept out of the scan chains: the state and
counters, PWR_CTRL, VENUE_EN, the venue enable sequencers, isolation, clock
enable and reset hold, and the pwr_good synchronizer. These are all registers
of ``u_power_seq`` (``iso_q``, ``clk_en_q``, ``rst_hold_q`` and
``u_pwr_good_sync`` among them), of ``g_venue_seq[v].u_venue_seq``, and
``u_apb_core.venue_enable``. While test_mode is 1 they keep their value,
except that pwr_good = 0 still forces OFF, and a loss of pwr_good still
isolates the group, clears PWR_CTRL[0] and sets the power-lost bit.

Clamps and clock gates
~~~~~~~~~~~~~~~~~~~~~~

Every output of u_part_4 to u_part_7, scan_out included, passes one AND2 cell,
behind the wrapper ``obr_clamp``, whose other input is the inverted isolation
register. Each clamp sits beside its pin with no buffer on the net from the
pin. The top does not use the venue field of upd_data (bits 2:0, which the
partition drives 0), so synthesis removes those 12 clamps and leaves the pins
open.

Each partition's clock passes one ICG behind the wrapper ``obr_clock_gate``, at
its clock pin. The ICG test enable of venues 4 to 7 is scan_en while the
group's clock enable is 1, and scan_en for venues 0 to 3.

Power intent
~~~~~~~~~~~~

Two domains: PD_AON on VDD (the top and u_part_0 to u_part_3) and PD_SW on
VDD_SW (u_part_4 to u_part_7), with clamp-to-0 isolation on PD_SW's outputs,
enabled by the east copy of the sequencer's isolation register, which the
clamps read. The UPF is flow/obr_top.upf.
OpenROAD's read_upf has no supply commands, so the UPF gives its supplies and
power states in a block that only tools which have those commands read. The
flow connects VDD and VDD_SW to the domains in pdngen.

Floorplan
---------

Partition
~~~~~~~~~

The estimate of 24,000 cells at about 0.135 um2 each with scan gave about
3,250 um2 of logic, and the SRAMs take 4 x 1,404 + 702 = 6,320 um2. At 54%
utilization (cells, taps and macros over the core) that made about 17,700 um2,
so we started from a 190 x 95 um core, 2:1, with the pins on a 190 um edge.

The first synthesis gave about 67,000 cells at OWN_SLOTS = 16 and 49,228 at
OWN_SLOTS = 8, the lowest accepted value, so the outline follows the measured
area instead. At OWN_SLOTS = 8 the placed partition holds 47,401 cells and
6,972 scan flops, about 6,650 um2 of cells and taps, and the SRAMs. At 54% that
is a core of about 24,000 um2, so the partition is 220 x 110 um with a 218.9 x
109.6 um core (54.1% placed). The utilization check allows 53.5 to 54.5%, which
leaves about 90 um2 of cells (13,075 against 12,983 um2 placed with the 3-entry
own FIFO).

The 84 um tall SRAMs stand as columns in data-flow order, paired pin edge to pin
edge around logic channels:

H0 (mirrored) | hash channel, 17 um | H1 | N0 (mirrored) | node channel, 17 um
| N1 | L (mirrored, 42 um tall) | main region, about 100 um

The tag compares sit in the hash channel and the link logic in the node
channel. The main region holds ingress, the own table, the sender and the
registers. Pins are on M5 along the spine edge (south in the partition's own
frame), each under the unit it feeds, with the clock pin at the middle. The
first and last 15 um of that edge hold no pins, because the keep-out faces them
in two copies. The partition routes M1 to M6; its supply pins are on M6.

The top sees the partition through its LEF and one Liberty view a corner. The
views' check arcs are single values, taken at one input transition, so they
are written with a 320 ps edge at every data input (0 ps for hold) and no
driving cell, and each view sets a 320 ps max_transition on its input pins.
The top then repairs and checks the edges it delivers to the partitions.
Without the limit, the top's timing met a path that flat timing missed by
131 ps, behind a 1,115 ps edge at u_part_5's configuration inputs.

Top
~~~

The die is sized from the partition's outline, W x H with W = 2 H. West to
east it holds a 5 um margin, four columns of partitions with 12 um channels
between them, and a 5 um margin. South to north it holds a 5 um margin, the
south row, the 60 um spine, the north row and a 5 um margin. The flow reads W
and H from the partition's LEF, so the die follows the partition without an
edit. The partition flow now uses a 220 x 110 um outline, which gives these
coordinates:

==================== ============================ ==========================
item                 in W and H                   W x H = 220 x 110 um
==================== ============================ ==========================
die                  4 W + 46 by 2 H + 70         926 x 290
column west edges    5 + k (W + 12), k = 0 to 3   5, 237, 469, 701
south row            y = 5 to H + 5               5 to 115
spine                y = H + 5 to H + 65          115 to 175
north row            y = H + 65 to 2 H + 65       175 to 285
control channel      x = W + 5 to W + 17          225 to 237
boundary channel     x = 2 W + 17 to 2 W + 29     457 to 469
keep-out             40 x 40 on the spine's       x 443 to 483,
                     south edge, centred on the   y 115 to 155
                     boundary channel
corridor             above the keep-out, up to    x 443 to 483,
                     the north row                y 155 to 175
==================== ============================ ==========================

Each column is snapped to a track of the partition's pin layer, so a
position may differ from the value above by up to one track (48 nm).

North row (R0, pins facing south): u_part_0, u_part_1, u_part_4, u_part_5.
South row (MX, pins facing north): u_part_2, u_part_3, u_part_6, u_part_7.
The boundary channel is the domain boundary. The keep-out is a placement
blockage and an M1 to M7 routing blockage, and the corridor above it holds no
cells. Feed, own-order and update pins are on the west edge within the spine.
APB, pwr_good, test_mode, resets and scan are on the north edge above the
control channel. clk_core enters on the west edge in the middle of the spine,
among the registers it clocks. Entering from the north edge, above the
boundary channel, put the tree's upper buffers at the channel mouths and
clocked the spine registers about 1 ns after the pin. Each partition scan
port's net passes a buffer placed at the mouth of the control channel, on
the spine's top edge, so that its run to the partitions lies in the spine.
Without it, repair put the repeaters of the east chains on the north margin
over u_part_1, and their edges reached 757 ps. The top routes to M7, and M8 and M9 carry
power only.

The spine's stage registers are placed by script and spread evenly over their
spans: the port registers (feed and own-order entries, merge 0's output
registers and the upd1 port register) from 20 to 110 um east of the
partitions' west edge, merge 0 over the next 90 um, stage 1 around the
control channel, and stages 2 and 3
with the return stages either side of the keep-out, in the rows beside the
corridor only, so that their crossings pass through it. Each partition's
clock gate stands in the spine row next to the partition's clock pin.
Each clamp of u_part_4 to u_part_7 is placed by script from the floorplan
on, in the spine rows 2.5 to 5 um from its partition's edge and at most
4.7 um from its pin, so that its input net, which carries no buffer, is a
few microns long; its output net runs along the spine and is repaired like
any other, and the isolation enable's tree is built to the clamps where
they stand. Left to the placer, the clamps of u_part_5 and u_part_7 stood
beside their loads up to 399 um from their pins, and 177 inputs slewed over
320 ps (signoff_top_7). The boundary channel has no rows above or below the
spine, so that no cell stands where only the channel's straps feed it.

West edge
~~~~~~~~~

The west edge carries 716 pins in the spine's 60 um, alternating between M4
and M6, so each layer has a pin every 0.17 um. The port registers start 20 um
east of the partitions' edge, so that the first 20 um of the spine hold the
port buffers, one for each pin, and the logic that the placer puts beside
them, but no registers. Input ports count from the mean
clock arrival with a hold budget of 0, and with 5% OCV on a clock tree about
550 ps deep at the fast corner the early reference and the late capture
clock of a port register lie up to 88 ps apart (the port registers sit
about 13 ps after the mean at FF, and no clock pessimism is removed on an
input-delay path). That hold is met beside the registers, by one to three
hold cells (HB1xp67, 12 ps at FF, or HB4xp67, 52 ps at FF and 129 ps at SS)
in front of the gate input that the short path enters, and not by buffers on
the input nets. The enable decode of each skid entry shares the register's D
pin and has little setup to spare at the slow corner, which is why the cells
do not go on D. Where the short path is the enable itself, the cell goes on
the enable input: 72 cells did so at the tree stage, and the worst setup
through any hold cell was then 43.5 ps at SS. The ECO stage repairs the same
way, ahead of the resizer's own hold repair. The strip is not a blockage:
hold cells stand at their gate, and at the tree stage 99 of them and about
150 gates of the port logic lay 15 to 25 um in.

Clock tree
~~~~~~~~~~

clk_core enters at the middle of the west edge. The tree builder gets three
groups:

- the eight partition clock gates and the root of the port branch, on one
  H-tree along the spine (the builder's macro tree), which it balances
  against the partitions' insertion delay with delay buffers at its root;
- the 1,204 port registers, on a branch of their own with a root buffer at
  their centroid, so that its leaves are drawn only within the port
  registers' 90 x 60 um;
- the other 3,416 registers of the top, on the spine's register tree.

The port branch root takes buffers ahead of it until the port registers'
mean arrival is within half a buffer of the mean of all the top's registers
at the slow corner, since ports count from that mean. After the build, a
register more than 30 um from its leaf buffer moves to the nearest leaf
buffer of its tree, a register that the builder's long-wire repair left
behind plain buffers moves to the nearest leaf buffer of its tree, and a
leaf more than 120 um from its branch buffer moves to the nearest branch. With the builder's own clustering, one leaf of merge 1
also clocked an enable register 170 um away (186 ps of clock transition),
and the port registers behind the west branches spread over 81 ps at the
slow corner.

Bumps
~~~~~

The bumps form a grid on a 50 um pitch, centred on the die with every centre
at least 20 um from its edge. The column count is kept even, so the boundary
runs midway between two columns and no pad overhangs it. Supply and ground
alternate like a checkerboard. Over the east half a supply bump is VDD_SW,
except where its centre lies within the spine, where it is VDD. The 926 x 290
um die has 18 x 6 bumps at x = 38 + 50 i and y = 20 + 50 j. The map is
generated by flow/obr_top/bumps.py from the die size (make top-bumps), with
each bump fed at the M9 fingers of its net under its 16 um pad.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with pins on M6. The top
has rails and M5 and M6 straps in the spine, M7 straps joining the partitions'
M6 pins, and an M8 and M9 mesh fed from bumps on a 50 um pitch. VDD_SW bumps
and straps are over the east half only; VDD reaches the east spine too.

Sign-off's solver draws a partition's current at one node tied to the middle
of each of its M6 supply pins, so the pins carry much of the top's drop. The
top's M7 pitch is therefore the partitions' column pitch over 21 (11.05 um),
which puts a strap group on every partition's centre line. A group holds
seven straps 0.7 um apart: VSS on the line and 1.4 um either side of it, and
the partition's own supply (VDD in the west half, VDD_SW in the east) 0.7
and 2.1 um either side. Over the east half VDD keeps one strap 2.8 um west
of each group for the spine. With VDD and VSS 2.7 um off the line, the M6
pins carried about half of the VDD and VSS drop, and the solver put the top
at 2.32% (VDD) and 2.72% (VSS); with the groups above it reads 1.40% and
1.70%, and VDD_SW 1.72% (top_ir_4). The straps take about half of the M7
tracks. The V7 and V8 arrays fill each crossing, at cut pitches of 0.078
and 0.114 um. Each channel between partition columns has a second M5 pair
4.8 um from its west edge, besides the pair of the spine's 10.8 um pattern,
since cells in the channel rows are fed only through the channel's M5
straps: two BUFx24 clock buffers 2 um into the control channel read 1.82%
of VDD drop, against less than 1.8% for the rest of the channel
(signoff_top_7).

M8 runs east to west over both halves, three nets in turn on a 9 um pitch
(VDD, VSS, VDD_SW), 2 um wide with 1 um between straps, which is M8's
widest. VDD_SW has nothing to join in the west, and VDD nothing over the east
partitions, so after pdngen a script gives those tracks to the partitions:
over the east partitions each VDD strap is cut in the middle of the boundary
channel and its east part carries VDD_SW and VSS in turn; west of the
channel each VDD_SW track gets a strap carrying VDD and VSS in turn. The
spine's VDD straps in the east stay. Each moved or new part is joined to the
M7 straps and M9 fingers of its new net with pdngen's V7 and V8 arrays. Two
tracks at the die's north and south edges, which no strap of the new net
crosses whole, stay as pdngen drew them. On the layout of top_route_7, sign-off's
solver read VDD_SW 1.48% and VSS 1.48% with these tracks, against 1.90% and
1.89% without them, and VDD 1.19 to 1.22% at the west partitions against
1.55% (top_ir_5).

Static IR: 3% per rail at 1.25 times peak load, shared as 0.75% for the
partition and 2.25% for the top. Drop scales with load, so at the workload's
own power the limits are 0.6% and 1.8%, provided the workload is the peak load:
every venue at full event rate with every own slot live. SRAM power for IR is
1.5 mW for a 256x128 and 1.0 mW for a 256x64.

Test
----

Each partition brings four chains to top ports, and the top's own registers
form three clk_core chains and one clk_apb chain. No chain crosses a power
domain, a clock or a partition. The isolation, clock enable and reset hold
registers and the pwr_good synchronizer stay out of the chains, and so do
the whole power and venue sequencers, the east copies of their enables, the
venue enable register, each tap's partition reset register and the first
stage of every synchronizer, so that shifting never changes a venue's
enable, reset or clock. The asynchronously cleared reset
registers have no scan twin and stay plain. The scan shift
simulation flushes every chain with the rail on and again with it off.

The kit's SRAM model ORs a write into the word and returns unknown data after
an idle cycle, so neither the init sweep nor a link change works with it. The
project's model, sim/fakeram_256x128.v and sim/fakeram_256x64.v, has the kit's
ports and a write that replaces the word, and is named as the macro's model.
