Nyons-OBR interface
===================

Nyons-OBR rebuilds the order books of eight venues and reports the queue
position of our own resting orders. What is seen at the ports and registers
of the two levels, ``obr_top`` and ``obr_part``, is specified here, and the
internal structure is in the plan.

Conventions
-----------

- Every clk_core port is sampled and driven on the rising edge of clk_core.
- Bit 0 is the least significant bit. Reserved fields are driven 0 and ignored
  on input.
- A transfer on a valid/ready pair happens in a cycle in which both are 1. A
  transfer on a valid/credit pair happens in every cycle in which valid is 1.
- No ready, credit or acknowledge is 1 while the logic behind it is in reset.
  The edges on which each reset takes hold and ends are given under Reset
  (partition) and Resets (top).

Message formats
---------------

Feed event, 128 bits
~~~~~~~~~~~~~~~~~~~~

======== ======== ==================================================
bits     field    meaning
======== ======== ==================================================
1:0      type     0 add, 1 delete, 2 execute, 3 replace
2        pair     0 for venue 2k, 1 for venue 2k+1 on stream k
5:3      symbol   0 to 7
6        side     0 bid, 1 ask
7        reserved
55:8     id       order ID
87:56    price    price in ticks, unsigned
119:88   quantity unsigned
127:120  reserved
======== ======== ==================================================

A replace keeps the order ID and carries the order's new symbol, side, price
and quantity.

Own order, 64 bits
~~~~~~~~~~~~~~~~~~

======== ======== ==================================================
bits     field    meaning
======== ======== ==================================================
1:0      op       0 new, 1 modify, 2 cancel, 3 reserved
4:2      venue    0 to 7
9:5      slot     own-table slot, 0 to OWN_SLOTS-1
12:10    symbol   0 to 7
13       side     0 bid, 1 ask
18:14    offset   tick offset in the symbol's window, 0 to 31
50:19    quantity unsigned
63:51    reserved
======== ======== ==================================================

Position update, 64 bits
~~~~~~~~~~~~~~~~~~~~~~~~

======== ======== ==================================================
bits     field    meaning
======== ======== ==================================================
2:0      venue    0 from the partition, filled in by the top's merge
7:3      slot     own-table slot
10:8     reason   see below
18:11    level    {symbol, offset} of the slot's order
50:19    ahead    quantity ahead, saturated at 2^32-1
63:51    tag      low 13 bits of the operation number of the change
======== ======== ==================================================

====== ========= =========================================================
reason name      sent when
====== ========= =========================================================
0      NEW       a new own order loaded the slot
1      RESIZE    a modify kept the order's place (same level and side,
                 quantity not larger)
2      REQUEUE   a modify moved the order to the tail (larger quantity,
                 or another level or side)
3      CANCEL    a cancel, or a modify to quantity 0, emptied the slot
4      AHEAD     a feed event lowered the quantity ahead
5      REJECT    the own order was refused (see below)
6, 7   reserved
====== ========= =========================================================

A CANCEL update carries the level that the slot held and ``ahead`` = 0. A
REJECT carries the order's own slot field, its level field and ``ahead`` = 0.

Book rules
----------

A partition keeps the book of one venue. The partition numbers every event and
own order that it takes, from 0 after reset, in the order in which it takes
them; this is the operation number. An event and an own order that arrive at
the partition's ports in the same cycle are taken event first. Otherwise the
partition takes both streams in order of arrival.

Levels
~~~~~~

A level is {symbol, offset}, 8 bits, with offset = price - BASE[symbol]. A
price is in the window if 0 <= offset <= 31, computed without overflow. A level
holds a first-in first-out list of orders of either side and a total of their
quantities (41 bits). In a book that is not crossed, a level holds one side
only.

Every order has an arrival sequence, a 48-bit number taken from a counter that
is 0 after reset. An add or re-queue takes the counter's value and then
advances it by one. An
order X is older than an own order S if (S.seq - X.seq) mod 2^48 lies in 1 to
2^47-1.

Events
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - effect
   * - add, ID not live, price in window
     - new order at the tail of its level with a new sequence; total += quantity
   * - add, price outside the window
     - dropped, DROP_WINDOW counted
   * - add, ID live
     - dropped, DROP_DUPLICATE counted
   * - add, no hash place or no free node
     - held while a hash place or a node is about to be freed (see
       Contention), and otherwise dropped: DROP_FULL counted, STATUS bit 1
       (no hash place), bit 2 (no free node, and no delete or execute still
       in the book), or both when both hold
   * - add of quantity 0
     - taken like any add
   * - delete, ID live
     - order removed; total -= its quantity
   * - execute e, ID live
     - r = min(e, quantity); quantity -= r; total -= r; the order is removed
       when its quantity is 0 after the execute, also when it was 0 before
   * - replace, ID live, new price in window, same level and side, new quantity
       > 0 and not larger
     - a size cut, which keeps the place and the sequence; total -= old - new
   * - replace, ID live, new price in window, new quantity > 0, other cases
     - a re-queue: the order leaves its old level and joins the tail of the new
       level (which may be the same) with a new sequence
   * - replace, ID live, new price outside the window or new quantity 0
     - acts as a delete
   * - replace, ID not live, new price in window, new quantity > 0
     - acts as an add
   * - delete, execute or replace, ID not live, other cases
     - dropped, DROP_UNKNOWN counted

The partition holds 512 live orders. An add finds a hash place for at least 512
live orders in all but rare cases (the plan gives the measured rate).

Own orders
~~~~~~~~~~

An own order tracks one of our resting orders in a slot. It is not an order of
the book. Its quantity ahead is the total quantity of the book's orders on its
level that are older than it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - effect and update
   * - new
     - slot loaded with level, side and quantity; ahead = the level's total
       now; seq = the sequence counter's value (not advanced); NEW. A live slot
       is overwritten.
   * - modify of a live slot to quantity 0
     - slot emptied, CANCEL
   * - modify of a live slot, same level and side, quantity not larger
     - quantity set, ahead and seq kept, RESIZE
   * - modify of a live slot, other cases
     - level, side and quantity set; ahead = the level's total now; seq = the
       counter's value; REQUEUE
   * - cancel of a live slot
     - slot emptied, CANCEL
   * - modify or cancel of an empty slot, slot >= OWN_SLOTS, or op 3
     - refused: REJECT, OWN_REJECTS counted

Each feed event that removes r > 0 from an order that is older than a live
slot's order, on the slot's level, lowers that slot's ``ahead`` by r (never
below 0) and sends one AHEAD update with the new value. Removal means the
quantity that leaves the level at that order's place: a delete's whole
quantity, an execution's r, a size cut's old minus new quantity, and the whole
old quantity of a re-queued or deleted-by-replace order. An event that changes
several slots sends one update for each.

Every change of a slot sends exactly one update, in the order of the changes
for that slot. Updates of different slots may leave in any order. The update
carries the slot's state after the change and the operation number of the
operation that made it.

Partition ``obr_part``
----------------------

Ports
~~~~~

================= ==== ====== ======================================================
port              dir  width  function
================= ==== ====== ======================================================
clk_core          in   1      core clock, 1.111 ns
rst_n             in   1      reset, active low, synchronous to clk_core
ev_valid          in   1      feed event transfer
ev_data           in   128    feed event
ev_credit         out  1      one pulse for each freed event FIFO entry
own_valid         in   1      own order transfer
own_data          in   64     own order
own_credit        out  1      one pulse for each freed own FIFO entry
upd_valid         out  1      update transfer
upd_data          out  64     update, venue field 0
upd_credit        in   1      one pulse for each freed merge FIFO entry
cfg_req           in   1      one-cycle configuration request
cfg_we            in   1      write, with cfg_req
cfg_addr          in   8      byte address, with cfg_req
cfg_wdata         in   32     write data, with cfg_req
cfg_ack           out  1      one-cycle acknowledge
cfg_rdata         out  32     read data, with cfg_ack
scan_en           in   1      scan shift enable
scan_in           in   4      scan chain inputs
scan_out          out  4      scan chain outputs
================= ==== ====== ======================================================

Every input is registered before use, and every output leaves a register.

Credits
~~~~~~~

The event FIFO holds 4 entries and the own FIFO 3. After reset the partition
runs its init sweep (256 cycles) and then sends 4 ev_credit pulses and 3
own_credit pulses, one a cycle. After that it sends one pulse for each entry
that it frees. The sender may put one ev_valid and one own_valid per credit
held. A valid without a credit is an error of the sender, and the partition's
behaviour is then undefined.

The partition holds no update credits after reset. The receiver sends one
upd_credit pulse for each entry it can take, and the partition sends at most
one update per credit held. The partition may hold up to 15 credits.

Configuration
~~~~~~~~~~~~~

The requester sends one cfg_req at a time and waits for its cfg_ack, which
comes at least 2 cycles later. A request made while rst_n is low is lost. A
write to BOOK_SEL is acknowledged when the requested word is in BOOK_DATA. Every
other request is acknowledged within 8 cycles. Reads of reserved addresses
return 0, and writes to them are ignored.

======= =========== ==== ===========================================================
address name        type content
======= =========== ==== ===========================================================
0x00    ID          RO   [7:0] OWN_SLOTS, [15:8] 1 (version)
0x04    STATUS      RW1C [0] init done (RO), [1] hash full seen, [2] no free node
                         seen, [3] stash used
0x08    LIVE        RO   [9:0] live orders
0x0C    FREE        RO   [8:0] free nodes in N0, [24:16] free nodes in N1
0x10    EVENTS      RO   events taken
0x14    OWNS        RO   own orders taken
0x18    DROP_WINDOW RO   adds outside the window
0x1C    DROP_UNKN   RO   events on an ID that is not live
0x20    DROP_DUP    RO   adds of a live ID
0x24    DROP_FULL   RO   adds with no free node or hash place
0x28    OWN_REJECTS RO   own orders refused
0x2C    UPDATES     RO   updates sent
0x40 to BASE[0..7]  RW   base price of symbol 0 to 7, reset 0
0x5C
0x60    BOOK_SEL    RW   [8:0] index, [12] table: 0 level, 1 node. A write reads
                         the word into BOOK_DATA
0x70 to BOOK_DATA   RO   the word, bits 31:0 at 0x70 up to bits 127:96 at 0x7C
0x7C
======= =========== ==== ===========================================================

Counters are 32 bits, count from 0 after reset, and stop at 2^32-1. STATUS
bits 1 to 3 are set by the event and cleared by writing 1. LIVE counts nodes
that hold orders and FREE the nodes on the free chains. With no operation in
flight LIVE plus both FREE counts is 512. An add's node is in neither from its
pop in the hash front end until its operation commits, and a removed node is
in both from its return to the free list until its operation commits. Up to
five adds can be between their pop and their commit (one in the hash output
register, two in the book queue, one each in the lookup and link stages), and
at most one removal, in the link stage. During traffic the sum therefore reads
from 507 to 513.

A BOOK_SEL read is taken between two operations. An event or own order that
reaches the ports in the cycle of the BOOK_SEL write's cfg_req or later is
taken after the read, and the read sees every write of the operations taken
before it. The read takes the next issue turn once the event slot and the
hash output register are empty, so at most six operations are ahead of it:
one in the event slot, one in the hash output register, two in the book queue
and one each in the lookup and link stages. On an idle partition the write is
acknowledged 6 cycles after cfg_req: 2 cycles to the request register and the
read request, and 4 from the read's issue to cfg_ack. Each operation ahead
adds the cycles that it takes in the back end, which is 4 for most operations
and up to 10 behind re-queues whose X, P, N and T share one node bank (the
plan's Bank load section). After the init sweep the write is therefore
acknowledged within 6 + 6 x 10 = 66 cycles, and within 6 + 6 x 4 = 30 while
the operations ahead keep to 4 cycles each. An event ahead of the read that is
held in E2 (see Contention), or a commit that waits for the record FIFO while
updates wait for credits, adds the cycles for which it waits. A request during
the sweep waits for its end.

For the level table, index bit 8 is ignored. The word shows the book as it is
between the two operations. A level word is {non-empty [59], total [58:18],
tail [17:9], head [8:0]}. A node word is {valid [107], side [106], level
[105:98], quantity [97:66], sequence [65:18], prev [17:9], next [8:0]}. A
node's prev at the head of its level, and its next at the tail, hold the
node's own index. A free node has valid 0 and its next gives the following free
node of its bank.

A write to BASE changes the level of later messages only. Orders already in the
book keep their level. Which events see a new BASE is given under Contention.

Reset
~~~~~

rst_n is registered once at the pin, and the partition's logic takes that
register. The logic therefore enters reset on the clock edge after the first
edge at which rst_n is low, also when rst_n is low for that one edge only,
and ev_credit, own_credit, upd_valid or cfg_ack may still be 1 in the cycle
between the two edges. From the second edge until the reset ends they are
0. The own table, the counters, BASE, STATUS, the operation
number and the sequence counter return to 0, the init sweep empties the book
after the reset, and the partition holds no credits of either kind.

Transfers on ev_valid and own_valid are lost while rst_n is low and in the
first cycle after it rises. A sender that keeps to its credits sends none
then, because the partition grants its first credits only after the init
sweep. A cfg_req while rst_n is low is lost and gets no cfg_ack. The
configuration request register and the update credit register take the pin
itself, so a cfg_req or an upd_credit in the first cycle after rst_n rises is
kept. The first request is answered like any other, and a BOOK_SEL write made
then waits for the end of the sweep.

Contention
~~~~~~~~~~

The files named are under rtl/part/ unless another path is given.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - requests that meet
     - outcome
     - rests on
   * - an event and an own order at the ports in one cycle
     - the event is taken first
     - obr_ingress.sv: ``next_order``, ``head_is_own``
   * - a BOOK_SEL read and waiting operations
     - the read takes the next issue turn ahead of them, once the book's link
       stage is empty, and takes no operation number
     - obr_ingress.sv: ``ev_issue``, ``own_select``, ``book_select``;
       obr_book.sv: ``serial_wait``
   * - two events on one hash word (one ID, or one set)
     - in order, the second sees the first. An event writes H0 and H1 in
       cycle 3 of its slot and the next event reads them in cycle 1 of its own
     - obr_hash.sv: ``phase``, ``port_ce``, ``port_we``
   * - an event and the mover on one hash word
     - the event's write stands. The mover reads in cycle 2, takes the
       event's cycle-3 write in place of the SRAM data, and writes in cycle 0,
       before the next event's read. An add that finds no hash place while
       the mover is in its copy or clear step is held, as below
     - obr_mover.sv: ``forward``, ``word``, ``move_step``; obr_hash.sv:
       ``port_out``
   * - an event and the mover on the stash in one cycle
     - both apply: the event only fills a free entry and the mover only clears
       valid ones. An event that removes the mover's stash entry or resident
       ends the move, and no second copy of an ID outlives it. A write that
       clears a way of a stash entry's candidate word, the event's or the
       mover's, marks the entry until the mover next tries to place it, and
       an add that finds no hash place while an entry is marked is held, as
       below
     - obr_hash.sv: ``next_stash_valid``, ``stash_placeable``; obr_mover.sv:
       ``killed``, ``entry_alive``, ``event_is_resident``, ``place_tried``
   * - an event on the hash indices of an unsettled execute
     - held in E2 and repeated until the execute is settled (a partial one by
       its answer, a whole one when the mover has removed its ID). Another ID
       with the same indices only waits longer. An add on other indices that
       finds no hash place is held while any execute is unsettled, as below
     - obr_exec_queue.sv: ``hit``, ``match``, ``unsettled``; obr_hash.sv:
       ``exec_hold``, ``repeat_slot``
   * - an execute with four executes unsettled
     - held in E2 until one is settled
     - obr_hash.sv: ``exec_full_hold``
   * - an add with no hash place while one is about to be freed
     - held in E2 and repeated while the mover is in its copy or clear step,
       while an execute is unanswered or is whole and its ID not yet removed
       by the mover, or while a stash entry has had a way of one of its
       candidate words cleared since the mover last tried to place it. Each
       of these ends without new events. The add is dropped only when none
       of them holds, and only then sets STATUS bit 1. A move that the mover
       has not begun is not waited for, so an add can be dropped shortly
       before a move frees a stash entry. A replace that acts as an add is
       held alike
     - obr_hash.sv: ``place_wait``, ``place_soon``, ``stash_placeable``;
       obr_mover.sv: ``move_step``, ``place_tried``; obr_exec_queue.sv:
       ``unsettled``
   * - an add with room in the hash while no bank can give a node, but a node
       is free or a delete or execute is still in the book
     - held in E2 and repeated. It is dropped only when no node is free and
       no delete or execute is left in the book
     - obr_hash.sv: ``node_wait``, ``removals``
   * - reads and writes on one node bank
     - one access a cycle, in this order: link reads, the free-list refill
       read, the lookup read, a drain of the write queue. Every read takes the
       newest queued word of its address in place of the SRAM word
     - obr_book.sv: ``node_read_issue``, ``bank_drain``, ``node_return``;
       obr_node_queue.sv: ``search_hit``
   * - a lookup read of a node or level that the link-stage operation writes
     - waits for that operation's commit, and may go out in the commit cycle
     - obr_book.sv: ``link_writes_node``, ``link_writes_level``
   * - two events on one level, or on neighbouring nodes of one level
     - in order, the second sees the first's links and total. The interval
       may grow to 8 cycles
     - obr_book.sv: ``link_writes_level``, ``level_read_issue``;
       obr_write_queue.sv: ``search_hit``
   * - a free-list push and pop on one bank in one cycle
     - the pop takes the node chosen in E2 and the freed node becomes the head.
       A node freed in the cycle of an add's E2 may be given to that add
     - obr_freelist.sv: ``push``, ``pop``, ``take_node``, ``book_head``
   * - a refill answer and a push on one bank
     - the answer is dropped as stale and the successor comes from the push
     - obr_freelist.sv: ``refill_stale``
   * - an own order and events on its level
     - the own order sees every earlier event and no later one. It waits for
       the link stage to empty and for room in the record FIFO
     - obr_book.sv: ``serial_wait``, ``rec_ready``; obr_ingress.sv:
       ``own_select``
   * - a record for a slot whose update is still pending
     - the record waits at the head of the record FIFO until the update has
       left. The book goes on until the FIFO holds 4 records, and then a
       commit with a record waits
     - obr_own.sv: ``removal_wait``, ``own_wait``, ``apply``, ``rec_ready``
   * - a removal record right after an own record has been applied
     - waits one cycle for a fresh compare
     - obr_own.sv: ``match_fresh``
   * - two own orders for one slot
     - in order, each sends its update
     - obr_own.sv: ``target_pending``
   * - a refused own order while the reject register is full
     - waits until the reject update has left
     - obr_own.sv: ``reject_valid``
   * - pending updates of different slots and the reject register
     - one a cycle while a credit is held, round-robin from the one after the
       last sent, so the order between slots is free
     - obr_own.sv: ``grant``, ``last_grant``
   * - a BASE write and events
     - an event sees the new value when its E0 cycle follows the register
       update, which is every event taken from the cycle before cfg_ack is 1
       onward. A repeated slot keeps the level of its first pass
     - obr_cfg.sv: ``base_price``, ``cfg_ack``; obr_hash.sv: ``slot_first``,
       ``level``
   * - a STATUS write of 1 and the event that sets the same bit, in one cycle
     - the bit stays set
     - obr_cfg.sv: ``status_sticky``
   * - a counter read and a count in one cycle
     - the read returns the count before it
     - obr_cfg.sv: ``read_value``, ``counter``
   * - a BOOK_SEL write during the init sweep
     - waits for the end of the sweep
     - obr_ingress.sv: ``book_select``

Top ``obr_top``
---------------

Ports
~~~~~

================ ==== ====== ========================================================
port             dir  width  function
================ ==== ====== ========================================================
clk_core         in   1      core clock, 1.111 ns
clk_apb          in   1      APB clock, 10 ns, asynchronous to clk_core
rst_core_n       in   1      clk_core reset, asserted asynchronously
rst_apb_n        in   1      clk_apb reset, asserted asynchronously
feedk_valid      in   1      stream k = 0 to 3, feed event valid
feedk_data       in   128    stream k feed event
feedk_ready      out  1      stream k ready
own_valid        in   1      own order valid
own_data         in   64     own order
own_ready        out  1      own order ready
upd0_valid       out  1      updates of venues 0 to 3, and the top's REJECT updates
                             of every venue
upd0_data        out  64
upd1_valid       out  1      updates of venues 4 to 7
upd1_data        out  64
apb_psel         in   1      APB
apb_penable      in   1
apb_pwrite       in   1
apb_paddr        in   12
apb_pwdata       in   32
apb_prdata       out  32
apb_pready       out  1
apb_pslverr      out  1
pwr_good         in   1      VDD_SW in range, asynchronous
test_mode        in   1      1 through scan shift and capture
scan_en          in   1      scan shift enable
scan_in          in   36     scan chain inputs
scan_out         out  36     scan chain outputs
================ ==== ====== ========================================================

Update outputs have no ready: the receiver takes every beat.

Feed streams
~~~~~~~~~~~~

Stream k carries venues 2k and 2k+1, chosen by the pair bit. The stream takes
events in order. feedk_ready is 1 when the stream's input buffer can take an
event. An event leaves the buffer for its venue when the top holds a credit of
that venue, so an event waiting for a full venue holds up its pair.

A venue is live when its clock runs, its reset is released and, for venues 4 to
7, isolation is off. A venue is off when its VENUE_EN bit is 0 or, for venues 4
to 7, the switched group is OFF or DRAIN. A venue that is neither (coming up
after a reset, an enable or a power-up, or in its init sweep) holds no credits,
so its events wait. An event for a venue that is off is taken and dropped, and
counted in FEED_DROPS. After rst_core_n ends, venues 0 to 3 are enabled and
coming up, so events for them wait and are served.

Own orders
~~~~~~~~~~

own_ready is 1 when the own input buffer can take an order. An own order leaves
the buffer for its venue when the top holds an own credit of that venue. An own
order for a venue that is not live, or that is live but has not yet granted its
first credits after reset, is taken and answered with a REJECT update (tag 0),
and counted in OWN_REJECTS. Rejects leave on upd0 for every venue.

Between a feed event and an own order for one venue, the partition takes them
in the order of their transfers at the top when the two transfers are at least
16 cycles apart and no event or own order of the two streams was waiting for a
credit in between. Otherwise the order is free.

Updates
~~~~~~~

Update output 0 merges venues 0 to 3 and the top's rejects, and output 1
venues 4 to 7, each round-robin, one update a cycle at most. The merge sets the
venue field. A partition's own REJECT updates leave on its venue's output.

Own-order latency
~~~~~~~~~~~~~~~~~

With no other traffic, the update for an own order leaves on its output at most
16 cycles after the transfer at own_valid and own_ready, for every venue.

APB
~~~

APB follows the AMBA 3 protocol with wait states. Each access is passed into
clk_core, performed there, and answered. Addresses are byte addresses of 32-bit
registers; apb_paddr[1:0] is ignored. clk_apb may stop while no access is in
progress.

.. list-table::
   :header-rows: 1
   :widths: 15 15 10 60

   * - address
     - name
     - type
     - content
   * - 0x000
     - TOP_ID
     - RO
     - 0x0B70_0001
   * - 0x004
     - VENUE_EN
     - RW
     - [7:0] venue enables, reset 0x0F
   * - 0x008
     - PWR_CTRL
     - RW
     - [0] switched group on request, reset 0
   * - 0x00C
     - PWR_STATUS
     - RO, W1C
     - [2:0] sequencer state (OFF 0, CLOCK 1, RELEASE 2, ON 3, DRAIN 4), [3]
       pwr_good synchronized, [4] isolation on, [5] switched clock enable, [6]
       switched reset held, [7] power lost (sticky, write 1 to clear), [15:8]
       live venues
   * - 0x010
     - FEED_DROPS
     - RO
     - feed events dropped at the west edge for venues that are off
   * - 0x014
     - OWN_REJECTS
     - RO
     - own orders rejected by the top
   * - 0x800 to 0xFFF
     - venue v
     - 
     - venue v = paddr[10:8], partition register paddr[7:0]

Other addresses below 0x800 read 0 and ignore writes. An access to the
partition space of a venue that is not live, or that stops being live before it
is answered, ends with PSLVERR = 1 and PRDATA = 0.

Power and venue control
~~~~~~~~~~~~~~~~~~~~~~~

Writing PWR_CTRL[0] = 1 asks for the switched group (venues 4 to 7). The
sequencer waits for pwr_good, then turns the group's clocks on with its reset
held, holds that for 16 cycles, releases isolation, and releases reset two
cycles later. Writing 0 turns isolation on, holds reset with the clocks running
for 16 cycles, and stops the clocks. A fall of the synchronized pwr_good in any
state turns isolation on, holds reset, stops the clocks and clears
PWR_CTRL[0].

A venue whose VENUE_EN bit is 0 has its reset held with its clock running for
16 cycles and then its clock stopped. Setting the bit starts its clock with
reset held for 16 cycles and then releases reset. For venues 4 to 7 the clock
also needs the group's clock enable, and the reset is held while the group's
reset is held.

While the synchronized pwr_good is 0 the group stays OFF. The power-lost bit is
set when pwr_good falls while the group is not OFF. The clamps are closed
within 6.7 ns of a fall of pwr_good at the pin, or 7.8 ns when the
synchronizer's first stage goes metastable, and the board must drop pwr_good
at least that long before VDD_SW leaves its range. The path from the pin to
the first stage is bounded to one clk_core period (1.111 ns), so that stage
captures the fall within two periods, or three when it resolves to the old
level. The second stage, the isolation register and its east copy then take
one edge each, so the clamps' enable falls within five periods (5.6 ns), or
six, and the clamps follow within the next period.

Own orders waiting in a venue's partition, and its loaded slots, are lost
without an update when the venue stops being live; the strategy engine
learns it from the live bits of PWR_STATUS.

While test_mode is 1, APB writes to VENUE_EN and PWR_CTRL are ignored, and the
sequencer keeps its state, except that a loss of pwr_good still isolates the
group, clears PWR_CTRL[0] and sets the power-lost bit.

Resets
~~~~~~

Each row is one reset alone. The files named are under rtl/top/ unless
another path is given.

.. list-table::
   :header-rows: 1
   :widths: 14 36 26 24

   * - reset
     - what is in flight
     - the first access or transfer after it ends
     - rests on
   * - rst_core_n
     - Every clk_core register, every partition and the sequencer return to
       their reset state: books emptied, switched group OFF, VENUE_EN = 0x0F,
       PWR_CTRL = 0, FEED_DROPS and OWN_REJECTS 0. Events and own orders in
       the top or in a partition are lost without an update. feedk_ready and
       own_ready are 0 from the first clk_core edge after the assertion. An
       APB access already answered in clk_core completes with that answer
       during the reset, also for a write whose register the reset then
       clears. One not yet answered is started after the reset ends, on the
       reset registers, and in partition space it ends with PSLVERR, since no
       venue is live then.
     - The domain leaves reset on the third clk_core edge after the release,
       and feedk_ready and own_ready rise on the next. Transfers offered from
       the first cycle are taken then. Events for venues 0 to 3 wait for their
       credits and own orders for them are rejected until their first own
       credit. Events for venues 4 to 7 are dropped and their own orders
       rejected. The first APB access is served normally, and in partition
       space it ends with PSLVERR until the venue is live, which venues 0 to
       3 are from the 21st clk_core edge after the release.
     - obr_reset_sync.sv: ``rst_out_n``; rtl/lib/obr_reset_copy.sv;
       obr_apb_core.sv: ``acknowledge``, ``state_q``, ``settle_q``;
       obr_venue_seq.sv: ``state_q``, ``count_q``, ``hold_q``; obr_tap.sv:
       ``live``, ``cfg_error``
   * - rst_apb_n
     - The APB slave returns to idle with apb_pready 0 and drops its request,
       keeping the access's fields on that edge. An access that clk_core has
       already started, which it may do on that edge, runs to its end there, so
       a write takes effect, and its answer, if any, is dropped. One not yet
       started is never performed. Which of the two happens depends on the
       cycle of the reset, and the master gets no answer in either case.
       Books, configuration, power state and clk_core traffic are kept.
     - The first access waits until an acknowledge that clk_core gave before
       the reset has fallen, and in clk_core until a withdrawn access has
       finished there (a BOOK_SEL write to a venue in its init sweep waits for
       the end of the sweep). It is then served normally.
     - obr_apb_slave.sv: ``request``, ``state_q``, ``acknowledge_sync``,
       ``settle_q``; obr_apb_core.sv: ``withdrawn_q``, ``request_sync``
   * - one venue's VENUE_EN bit cleared
     - The venue's reset is held with its clock running for 16 cycles, and
       then its clock stops. From the edge on which its reset is held, its tap
       passes nothing. An event that reaches the tap is dropped and not
       counted, an own order becomes a REJECT, a configuration access pending
       there ends with PSLVERR (a write may or may not have reached the
       partition), and the venue's upd_valid, credits and cfg_ack are masked.
       Updates that passed the tap before still leave. Own orders inside the
       partition and its loaded slots are lost without an update. The west
       edge clears the venue's credits and, one cycle earlier, starts to drop
       its events and count them. Other venues are not affected.
     - After the bit is set again, the reset is held with the clock running
       for 16 cycles and then released. A configuration access in the first
       live cycle reaches the partition and is kept. Events wait and own
       orders are rejected until the venue grants its first credits after the
       init sweep. The merge then grants its update credits.
     - obr_venue_seq.sv: ``state_q``, ``hold_q``, ``clk_en_q``; obr_tap.sv:
       ``live``, ``part_rst_n``, ``pending_q``, ``cfg_error``, ``own_reject``,
       ``ready``; obr_top.sv: ``u_off_west``, ``u_live_west``;
       obr_feed_steer.sv: ``credit_q``; obr_own_steer.sv: ``credit_q``,
       ``ready_q``; obr_merge.sv: ``owed_q``, ``count_q``
   * - the switched group, by a PWR_CTRL write of 0 or a loss of pwr_good
     - Isolation and reset reach venues 4 to 7 on the same edge, one cycle
       after the sequencer's registers. The clocks stop 16 cycles later after
       a write, and on that same edge after a loss of pwr_good. The four taps
       then act as for a cleared VENUE_EN bit, and while the group is OFF or
       in DRAIN the west edge drops their events and counts them.
     - As for a VENUE_EN bit set again, once the sequencer is in ON. Before
       that, in CLOCK and RELEASE, events for the group wait and own orders
       are rejected.
     - obr_power_seq.sv: ``state_q``, ``iso_q``, ``clk_en_q``,
       ``rst_hold_q``; obr_top.sv: ``iso_east_q``, ``group_clk_en_east_q``,
       ``hold``, ``group_off``; obr_tap.sv: ``live``

Contention
~~~~~~~~~~

The order between a feed event and an own order for one venue is given under
Own orders. The files named are under rtl/top/.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - requests that meet
     - outcome
     - rests on
   * - events of the two venues of one stream
     - taken in order. An event that waits at the head for its venue's credit
       holds up the other venue
     - obr_feed_steer.sv: ``head``, ``send``, ``credit_q``
   * - an event for a venue that is off, or one that is coming up
     - off: taken, dropped and counted. Coming up: it waits
     - obr_feed_steer.sv: ``drop``, ``send``; obr_top.sv: ``off_west``,
       ``live_west``
   * - own orders for several venues
     - taken in order. The head waits for its venue's own credit and holds up
       the stream. A head for a venue that is not live or not yet ready is
       answered with a REJECT. Any head waits while the reject FIFO lacks room
       for it and the orders still on their way there
     - obr_own_steer.sv: ``head_accepted``, ``send``, ``bounce``,
       ``reject_room``
   * - an event or own order reaching the tap of a venue that stopped being
       live after it left the west edge
     - the event is dropped and not counted. The own order becomes a REJECT
     - obr_tap.sv: ``ev_valid``, ``own_reject``
   * - rejects from the west edge and from the taps
     - one a cycle at most, in the order of their orders in the own input
       buffer, into merge 0's reject FIFO
     - obr_top.sv: ``east_reject_valid``, ``u_return_3``, ``u_return_2``
   * - updates of the venues of one output, and merge 0's rejects
     - one a cycle, round-robin from the input after the last one sent, so the
       order between venues, and between a venue and the rejects, is free.
       Each venue's updates and the rejects keep their own order
     - obr_merge.sv: ``request``, ``chosen``, ``last_q``
   * - an update that passed its tap before the venue stopped being live
     - still sent
     - obr_merge.sv: ``count_q``
   * - a configuration access and the fall of its venue's live state
     - PSLVERR = 1 and PRDATA = 0 when the venue is not live at the request,
       stops being live while the request is pending, or answers in the cycle
       in which it stops being live
     - obr_tap.sv: ``cfg_error``, ``cfg_ack_out``, ``pending_q``
   * - a PWR_CTRL write of 0 in CLOCK or RELEASE
     - the sequence runs on to ON, where the group's reset is released for one
       cycle, and then enters DRAIN
     - obr_power_seq.sv: ``state_next``, ``rst_hold_q``
   * - a PWR_CTRL write of 1 in DRAIN
     - DRAIN runs its 16 cycles, OFF lasts one cycle with the clocks stopped,
       and the sequence starts again at CLOCK
     - obr_power_seq.sv: ``state_next``, ``clk_en_q``
   * - a PWR_CTRL write of 1 while the synchronized pwr_good is 0
     - kept. The group powers up when pwr_good is seen high
     - obr_power_seq.sv: ``power_request``, ``state_next``
   * - a PWR_CTRL write and a fall of the synchronized pwr_good in one cycle
     - the fall wins, and PWR_CTRL[0] is 0
     - obr_power_seq.sv: ``pwr_good_fall``, ``power_request``
   * - a write of 1 to PWR_STATUS[7] and a fall of pwr_good outside OFF, in
       one cycle
     - the power-lost bit is set
     - obr_power_seq.sv: ``power_lost``, ``lost_clear``
   * - a VENUE_EN bit cleared while its venue is coming up, or set while it is
       stopping
     - cleared: the venue holds its reset for 16 cycles with the clock
       running, and stops. Set: the stop runs its 16 cycles, the clock stops
       for one cycle, and the venue comes up again
     - obr_venue_seq.sv: ``state_next``
   * - a write to VENUE_EN or PWR_CTRL while test_mode is 1
     - ignored, and answered without an error
     - obr_apb_core.sv: ``power_write``, ``venue_enable``
   * - an APB access during a power or venue sequence
     - a top register is read or written at once. Partition space of a venue
       that is not live ends with PSLVERR, as above
     - obr_apb_core.sv: ``start``, ``top_rdata``; obr_tap.sv: ``cfg_error``

Scan
~~~~

scan_in and scan_out bits 4v to 4v+3 are the four chains of u_part_v. Bits 32
to 34 are the top's clk_core chains and bit 35 its clk_apb chain. Chains shift
on the rising edge with scan_en = 1 and test_mode = 1. The chains of u_part_4
to u_part_7 get shift clocks only while the group's clock enable is on (CLOCK,
RELEASE, ON and DRAIN), and their scan_out bits read 0 while isolation is on
(OFF, CLOCK and DRAIN). Because test_mode holds the sequencer's state, they
shift only if the group is ON when test_mode rises.
