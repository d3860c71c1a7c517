Nyons-OBR design review
=======================

The plan was reviewed before design work by reading it against the
requirements, from three sides: ordinary operation; limits, errors and mode
changes; and budgets. A second reading worked further cases through the plan,
and the plan was reviewed again after it changed (test_mode, the power-up
order, operation order of own orders, the front end and back end split). Each
finding below was fixed in the plan unless the row says otherwise. The last
column names the bench run (``obr_part_tb`` or ``obr_top_tb`` with its
``+test=`` name) or the flow run that covers it. Status of each run is in the
README.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Node accesses did not fit the slot: without a write mask a mid-level
       delete needs 3 reads and 3 writes and a re-queue 4 and 4; deletes of
       node 2 with neighbours 0 and 4 put 6 accesses on N0.
     - serious
     - Access table per operation in the plan; free chain per bank, an add's
       node opposite the level's tail; 4-entry write queue per bank searched
       by reads; issue holds only on a full queue.
     - ``obr_part_tb`` delete_replace_heavy (interval figure and link check
       by book read-back)
   * - R2
     - Free-list push and pop race: a delete pushing node 7 while the next add
       pops node 20 could lose node 7 or hand node 20 out twice.
     - serious
     - One unit owns each bank's head and successor registers, and a push and
       a pop in one cycle are resolved there: the pop keeps the head it chose
       and the freed node becomes the new head, so no node is lost or handed
       out twice.
     - ``obr_part_tb`` free_reuse (push and pop meet 17 times, 11 on one bank;
       free chains walked and LIVE + FREE = 512 checked at every checkpoint)
   * - R3
     - Own-order latency was 19 to 21 cycles against 16 through the whole
       event pipeline.
     - serious
     - Own orders take the short path (book queue, L read, slot, sender):
       7 cycles in the partition, 15 in all.
     - ``obr_top_tb`` own_latency (FIGURE own_latency_cycles)
   * - R4
     - Full hash candidate sets are not rare: about 5 to 7% of adds at 512
       live orders find both words full.
     - serious
     - Resident mover in idle hash cycles and a 4-entry stash; an add waits
       in E2 while a place is about to be freed, and what remains is
       dropped, counted and flagged.
     - ``obr_part_tb`` hash_full (set filled, stash, drop; 512 live under
       churn with FIGURE drop_full_count) and hash_release (adds held while
       a place is about to be freed)
   * - R5
     - One event can change more slots than an update FIFO holds, and a
       stall until they fit never ends.
     - serious
     - Pending bit per slot, round-robin sender, a record waits only for a
       slot whose update is still pending.
     - ``obr_part_tb`` own_burst
   * - R6
     - The feed ready loop to venue 5 is about 9 cycles, against 4 per
       event.
     - serious
     - Valid with credit return at every partition interface, credit
       counters at the west edge.
     - ``obr_top_tb`` workload (FIGURE event_interval_cycles, venues 4 to 7
       included)
   * - R7
     - Transfers to a partition that goes away were never closed: an own
       order waits at a clamped tap, PREADY never rises, a held upd_valid is
       repeated; an APB reset mid-access left a stale acknowledge.
     - serious
     - Taps qualify every handshake with the venue's live state and turn late
       own orders into rejects and late accesses into PSLVERR; an always-on
       venue is disabled by holding reset before stopping its clock; the
       core side of the APB crossing ends a withdrawn access without an
       acknowledge.
     - ``obr_top_tb`` power, venue_disable, reset_core, reset_apb
   * - R8
     - The power-control registers were in the scan chains, so shifting
       opened and closed the clamps and clocked unpowered partitions.
     - serious
     - Isolation, clock enable and reset hold registers out of the chains;
       the switched clock gates' test enable is gated by the group's clock
       enable.
     - scan shift simulation with the rail on and off (not built yet)
   * - R9
     - The kit's SRAM model ORs writes and returns unknown data after an idle
       cycle, so no bench can pass traffic.
     - serious
     - Project model with the kit's ports and a replacing write; every SRAM
       output used or registered in its cycle.
     - every bench run; the SRAM model test, which fails on the kit's model
   * - m1
     - Own-order and update fields overran 64 bits (78 and 83).
     - minor
     - 5-bit tick offset in the own order; quantity ahead saturates at 32
       bits in the update.
     - interface note packing tables; ``obr_part_tb``
       own_order_between_events (saturation case)
   * - m2
     - A replace out of the window left the order on its old level.
     - minor
     - It acts as a delete; an unknown ID replaced into the window acts as
       an add.
     - ``obr_part_tb`` replace_window
   * - m3
     - Rejects for venues 4 to 7 would leave on output 1, unused on a
       four-venue card.
     - minor
     - Every reject leaves on output 0.
     - ``obr_top_tb`` power
   * - m4
     - An own order for a venue in its init sweep blocked the own stream for
       about 285 ns.
     - minor
     - Rejected like one for an off venue until the venue's first own
       credit.
     - ``obr_top_tb`` power (own order right after power-up)
   * - m5
     - The clock root was in the cell-free corridor.
     - minor
     - Root buffers in the boundary channel.
     - top floorplan check in CI
   * - m6
     - At OWN_SLOTS = 32 the 190 x 95 um start reaches 59%.
     - minor
     - OWN_SLOTS is set from the first synthesis, and the outline follows the
       measured area at RTL freeze.
     - partition placement runs in runs/
   * - m7
     - The IR limits assume the workload is the peak load.
     - minor
     - The workload keeps every venue at full rate with every own slot live,
       and prints the live slot count.
     - ``obr_part_tb`` and ``obr_top_tb`` workload

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - With reset released before isolation, the init sweep ends 256 cycles
       after reset and its credit pulses are clamped if isolation is still
       on, so firmware that waits a microsecond between writes hangs the
       switched venues for good.
     - serious
     - The sequencer runs the whole order from one write: clocks on with
       reset held for 16 cycles, isolation released, reset released last.
       Credits are granted after the sweep, so they always pass the tap.
     - ``obr_top_tb`` power (traffic after a long wait between the power
       write and the first event)
   * - S2
     - An own order arriving between two events on its level waited only for
       older events, read the level before the younger event's write, and
       was loaded after that event's own-table subtract, so it kept 100 too
       much ahead.
     - serious
     - Own orders take their place in the operation order at issue and pass
       through the book queue with the events, and the own table applies
       records in operation order.
     - ``obr_part_tb`` own_order_between_events
   * - S3
     - A replace moving B to a level whose only order is T, followed four
       cycles later by a delete of T, read T before the replace had queued
       T.next = B, so B.prev kept pointing at a freed node.
     - serious
     - A lookup-stage read waits for every node and level that the link-stage
       operation will write to be queued, and then takes it from the queue.
     - ``obr_part_tb`` neighbour_hazard
   * - S4
     - A resident move reading a hash word between an event's read and write
       of that word wrote back stale data and erased the event's insert, or
       the event erased the moved resident.
     - serious
     - Fixed hash schedule: events read in slot cycle 1 and write in cycle
       3, the mover reads in cycle 2, forms its write in cycle 3 from the
       event's write data when the word matches, and writes in cycle 0. A
       remove clears both copies, and a move is abandoned when its resident
       is removed.
     - ``obr_part_tb`` hash_full (26 variants after a reset, so the mover's
       step is known: inserts, deletes and whole executes in the copy and
       clear slots)
   * - S5
     - Shifted data through scanned flops could switch the isolation and
       clock enable registers, or open the clamps of an unpowered domain
       during capture.
     - serious
     - A test_mode input, held at 1 through shift and capture, blocks
       functional writes to those registers; the pwr_good synchronizer stays
       out of the chains, so a real power loss still isolates.
     - ``obr_top_tb`` power (test_mode blocks writes); scan shift simulation
       (not built yet)
   * - S6
     - A re-queue of a node whose neighbours and new tail all sit in one
       bank needs six accesses on that bank in a four-cycle slot, so a run of
       them exceeds four cycles an event.
     - serious
     - Open. The suggested latch array for links costs about 9,000 flops or
       latches, more than a partition's budget. The write queues absorb short
       runs, and the add's node is taken opposite the level's tail to keep
       lists alternating between banks. The interval under a run of such
       re-queues is measured and listed.
     - ``obr_part_tb`` delete_replace_heavy (FIGURE
       delete_replace_interval_cycles) and one_bank (FIGURE
       requeue_neighbours_one_bank_interval_cycles and the three figures
       beside it)

Findings of the review of the changed plan
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - The mover copies resident R to its other word while a delete of R
       clears R's source word in the same slot, so R survives as a ghost
       entry pointing at a freed node; likewise a stash entry deleted in the
       slot in which the mover places it.
     - serious
     - The mover compares the ID it places with every removal since it chose
       it and abandons the move; the clearing step checks the source way.
     - ``obr_part_tb`` hash_full (deletes of the resident and of the stash
       entry in the place, copy and clear slots)
   * - C2
     - A whole execute recorded its entry's place at lookup; the mover then
       moved the entry and an add reused the place, so the removal cleared
       the wrong order.
     - serious
     - Removal of a whole-executed order is by ID, in both words and the
       stash, and the mover never moves an ID of an unsettled execute.
     - ``obr_part_tb`` hash_full (whole executes of stashed orders)
   * - C3
     - A re-queue on its own level of the level's tail (or only) order made
       X.prev = X.next = X and split the list.
     - serious
     - The append uses the tail as it stands after the unlink; for the tail
       or a lone order only quantity and sequence change.
     - ``obr_part_tb`` delete_replace_heavy and neighbour_hazard (size
       increase of the tail order, link check)
   * - C4
     - h0 and h1 as byte folds cancel byte 0 against byte 4 and byte 1
       against byte 5, so IDs built as gateway and counter overflow the stash
       at about a hundred orders.
     - serious
     - Both indices come from a CRC-16 of the ID.
     - ``obr_part_tb`` hash_full (structured IDs; FIGURE drop_full_count)
   * - C5
     - Merge credits granted at reset were masked while the venue was in
       reset, so the partition never held an update credit and stalled.
     - serious
     - A merge grants a venue's credits after that venue's first own credit
       since its reset.
     - ``obr_top_tb`` power and reset_core (updates after power-up and after
       reset)
   * - C6
     - Re-queues whose neighbours and new tail share a bank, or a book living
       in one bank, need 6 to 8 accesses a bank per slot.
     - serious
     - Open, as S6. The interval is measured and listed.
     - ``obr_part_tb`` delete_replace_heavy and one_bank (FIGURE
       even_node_book_interval_cycles)
   * - C7
     - The own-order latency count left out the outward stage and merge 1's
       distance to the west pins, 16 to 19 cycles for venues 4 to 7.
     - serious
     - Per-venue count with every stage: 12 cycles for venues 0 to 3 and 15
       for 4 to 7, with a second return stage for the east half.
     - ``obr_top_tb`` own_latency
   * - C8
     - An APB access that passed the tap before its venue lost power was
       never acknowledged, and PREADY stayed low for good.
     - serious
     - The tap keeps an outstanding bit and answers with an error when the
       venue stops being live first.
     - ``obr_top_tb`` power (pwr_good lost with an APB access in flight)
   * - C9
     - The promised order between a feed event and an own order 16 cycles
       apart fails when either stream waits for a credit.
     - serious
     - The interface note states the condition (no credit wait in between).
     - benches keep to the stated condition
   * - C10
     - With sequencer state and PWR_CTRL in the chains, shift could leave ON
       in the state register on a card whose pwr_good never rose, and no
       edge would isolate the unpowered group.
     - serious
     - Every sequencer register is out of the chains, and a low pwr_good is
       a level that forces OFF.
     - ``obr_top_tb`` power; scan shift simulation with the rail off (not
       built yet)
   * - C11
     - An add was dropped while free nodes remained, when both successors
       were still being refilled.
     - serious
     - The add repeats its slot instead; a one-node chain can always pop.
     - ``obr_part_tb`` free_reuse and hash_full (512 live orders)
   * - C12
     - Reject capacity and the fate of own orders inside a venue that stops
       being live were unspecified.
     - minor
     - An 8-entry reject FIFO with room reserved at the own buffer; own
       orders inside a venue that goes away are lost without an update, as
       the interface note states.
     - ``obr_top_tb`` power
   * - C13
     - The clamps close only after pwr_good has passed its synchronizer and
       two registers: within 6.7 ns of the fall at the pin, or 7.8 ns with a
       metastable first stage.
     - minor
     - The board must drop pwr_good at least 7.8 ns before VDD_SW leaves its
       range, as the integration note states.
     - board requirement, no test
   * - C14
     - Die width and channels disagreed (782 against 806 um).
     - minor
     - Four columns at x = 5, 207, 409 and 611 um with three 12 um channels.
     - top floorplan check
   * - C15
     - Sequence start, LIVE and FREE during traffic, BOOK_SEL bounds, state
       codes, a core reset with the APB acknowledge high, and zero quantities
       were unspecified.
     - minor
     - Each is specified in the interface note.
     - ``obr_part_tb`` and ``obr_top_tb`` directed cases

Review of the reset distribution
--------------------------------

The reset distribution changed after placement showed the reset paths across
the die failing (regional copies in the top, a reset register at the partition
pin, two registers in each tap). A fresh reading of that change against the
requirements gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D1
     - Synthesis merged the five regional reset copies into one flop and the
       tap's two reset registers into one, although they were marked keep,
       which undoes the regional reset distribution.
     - serious
     - Each copy is now one kit flop instantiated in the RTL, which synthesis
       does not merge.
     - top synthesis netlist: five reset copy flops and sixteen tap flops
   * - D2
     - With rst_n registered at the partition pin, the init sweep and the
       first credits come one cycle later than the specification said.
     - minor
     - The specification counts the sweep from the registered reset.
     - ``obr_part_tb`` reset
   * - D3
     - The rule that every top register takes a regional reset copy read as
       if the APB acknowledge were cleared by a clk_core reset, and the taps'
       source was unstated.
     - minor
     - The specification names the exception and the taps' source.
     - ``obr_top_tb`` reset_core and reset_apb

Review of the east return register
----------------------------------

The top's timing at the tree stage put a register between the east clamps and
the return path (a return register beside each east tap). A fresh reading of
the changed spine against the requirements worked the credit loops, the
configuration answers, power-down of the switched group, rejects and scan
cycle by cycle, and gave one finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - E1
     - With the register in front of return stage 3, the own-credit round trip
       of venues 4 to 7 grew from 9 to 10 cycles. With 2 own credits, a venue
       then takes one own order per 5 cycles, and orders sent to one east
       venue every 4 cycles wait for credits and exceed 16 cycles from the
       third order on.
     - serious
     - Credits and configuration answers now go from the return register
       straight to return stage 2, so the round trip is 9 cycles as before.
     - ``obr_top_tb`` bench figures (event interval 4.00, own-order latency
       15); top timing runs
   * - E2
     - Already before the change, 2 own credits over a 9-cycle round trip
       serve one own order per 4.5 cycles to a single east venue, so orders
       sent to one venue every 4 cycles queue from the fifth order on. The
       specification gives the 16-cycle latency without contention and no
       own-order rate per venue.
     - open
     - The partition's own FIFO has 3 entries and grants 3 own credits, so
       a venue takes 3 orders in the 9-cycle loop.
     - ``obr_top_tb`` own_rate (FIGURE own_wait_cycles, 0; it fails on any
       wait)

Review of the closure changes
-----------------------------

The top's clock tree, its west edge, its grid and its scan exclusions changed
during closure. A fresh reading of the changed plan against the requirements,
a reading of the interface note against the RTL and new reset tests at both
levels gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - A full node store (512 live orders) with alternating delete and add,
       or execute and add, runs at 6.00 cycles per event, against 4.00 with
       511 live orders or fewer. The rate exceptions of the plan name only the
       bank-bound patterns.
     - open
     - The book pushes a removed node to its free list when the operation
       enters the link stage, which is the next add's E2, instead of at the
       commit two cycles later.
     - ``obr_part_tb`` full_store (4.00 in both windows, 5.99 before the
       fix; it fails above 4.0)
   * - F2
     - The UPF named ``u_power_seq/iso_q`` as the isolation signal, while the
       clamps read its east copy ``iso_east_q``, one cycle later, so a
       power-aware tool saw isolation one cycle early on both edges.
     - serious
     - The UPF names ``iso_east_q``.
     - none in the flow: sign-off does not read the UPF
   * - F3
     - The UPF names RTL objects. In the netlists ``iso_east_q`` is a flop
       with an inverted output only, whose net (named after a clamp's
       ``isolate_n`` port) drives the 404 clamps, so no net of the netlist
       carries the UPF's name.
     - minor
     - The flow keeps its UPF. The hand-off UPF is written from the final
       netlist by scripts/handoff/upf.tcl, with the isolation net and its
       sense (low) as built and the domain elements checked against the
       layout's supply pins.
     - ``make handoff``, which loads the hand-off UPF on the hand-off
       netlist and fails on a name that it does not find
   * - F4
     - The venue enable register and each tap's partition reset register were
       in the top's scan chains, so shifting changed VENUE_EN and toggled the
       partitions' rst_n, against the plan.
     - serious
     - Both stay out of the chains (112 plain registers in the top).
     - scan shift simulation on the next routed top; the placement log's
       plain count
   * - F5
     - The plan said the group is isolated three cycles after pwr_good falls.
       With the clamps on the east copy it is four, and a bench written from
       the plan would force the switched outputs unknown one cycle early.
     - minor
     - Plan corrected: the clamps follow the east copy, one edge after
       ``iso_q``, within five clk_core periods of the fall at the pin (six
       with a metastable first stage).
     - ``obr_top_tb`` power (pwr_good loss); the netlist four-state
       simulation
   * - F6
     - The rule that moves registers far from their leaf saw only registers
       on a leaf net: a tap's reset register hung 364 um from its leaf behind
       two long-wire repair buffers, at 138 ps of clock transition at TT
       (limit 60 ps), and a sequencer's clock enable behind one.
     - serious
     - A register behind repair buffers moves to the nearest leaf of its
       tree and the buffers go, after the tree and in the top's ECO.
     - sign-off clocks check on the top
   * - F7
     - The plan's west-edge figures were not those of the tree stage: the
       reference and capture clocks lie up to 88 ps apart at FF (not 55),
       HB4xp67 gives 52 ps at FF (not 35), up to three cells go on one input,
       72 of them on enable inputs, and the first 20 um hold hold cells and
       gates as well as the port buffers.
     - minor
     - Plan corrected to the measured figures.
     - top_route_5 and sign-off timing of the top
   * - F8
     - The SRAMs' 10% derate applies to cell delays only, so the setup and
       hold checks at their inputs stay at typical values.
     - minor
     - Open: adding the derate to the checks needs a partition rebuild.
     - not covered
   * - F9
     - The plan keeps every net from a switched partition's output to its
       clamp free of buffers, but repair put 217 always-on buffers on 142 of
       the 404 clamp inputs of the routed top (top_route_4), each of which
       sees a floating input while VDD_SW is off.
     - serious
     - The floorplan stage marks those 416 nets dont-touch, so no repair
       buffers them. The routed top of top_route_7 has no buffer between a
       switched output and its clamp. Their edges then broke the slew
       limit at 177 clamps (signoff_top_7), so each clamp is now placed by
       script beside its pin from the floorplan on.
     - netsim_3 (probe count), signoff_top_8 (electrical)

Review of the clamp places, channel rows and M8 tracks
------------------------------------------------------

The floorplan and grid changed after signoff_top_7: the clamps stand beside
their pins, the boundary channel lost its rows outside the spine, each
channel got a second M5 pair, and M8's tracks were given to each half's own
nets. A fresh reading of the changed plan against the requirements worked
the die and channel dimensions, the clamps' places against the keep-out and
corridor, isolation with VDD_SW off, the east spine's VDD path, the extent
of VDD_SW and the scan flush, and gave one finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - G1
     - The boundary channel's second M5 pair stands at x = 461.8 um, inside
       the keep-out's span (443 to 483 um). South of the spine it would have
       to cross the keep-out to join the grid, and with the channel's rows
       gone it feeds no cell.
     - minor
     - pdngen stops every strap at the keep-out's routing blockage, as it
       does the pair of the 10.8 um pattern there (both run from 5.4 to
       113.7 um and from 156.6 um up), and the pair joins the grid through
       the channel's M6 straps and the M7 straps above them. It feeds no
       row, which costs nothing but two M5 tracks in a channel that routes
       no cell.
     - top_route_8 (check_power_grid on every net at the floorplan),
       signoff_top_8 (grid, drc)


Review of the rate changes
--------------------------

The partition changed for findings F1 and E2: a removed node now returns to
its free list at the transfer into the link stage, the own FIFO has 3
entries with 3 credits, and the plan gained its Bank load section. A fresh
reading of the changed plan against the requirements worked delete and add
sequences at a full store and near it, pushes meeting pops and refill
answers, the own-credit loop of both halves, the arrival-order queue, the
bank-load counts and the area figures, and gave six findings. Two more came
from the bench and the bank model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - H1
     - With 510 live orders, two free nodes in one bank and none in the
       other, a delete is followed by two adds. The first add takes the
       pushed node, its pop leaves the chain's old head without a valid
       successor, and the second add's E2 comes before the refill answer, so
       it holds for a slot (8 cycles between two events). With the push at
       the commit it did not.
     - minor
     - The free list keeps the successor that a push displaces and restores
       it when the pushed head is popped.
     - ``obr_part_tb`` full_store, its third window (delete, add, add)
   * - H2
     - The free-list table had no row for a push and a refill answer in one
       cycle; taking the answer would drop a node from the chain.
     - minor
     - Row added: the push wins and the answer is dropped, as in the RTL.
     - ``obr_part_tb`` free_reuse and full_store (node checks at rest)
   * - H3
     - A removed node is on its chain from the transfer but counted live
       until the commit, so LIVE plus both FREE counts reads 513 for a few
       cycles, against the plan's "up to two less".
     - minor
     - Plan and interface note give the range. The bench compares the sum
       only at rest.
     - ``obr_part_tb`` checkpoints (sum of 512 at rest)
   * - H4
     - At a full store with the delete's X, P and N, the add's tail and its
       node all in one bank, a delete and an add need 9 accesses of that
       bank in 8 cycles, so the 4.00 of full_store does not hold there.
     - minor
     - Open, with S6 and C6. The Bank load section lists it with its bound
       of 4.5 cycles an event.
     - not measured (derived in the plan)
   * - H5
     - The Bank load tables labelled accesses an event as accesses a slot,
       and counted reads served by a write queue, so a row could exceed one
       access a cycle; the operation mix added up to 101%.
     - minor
     - Labels and mix corrected.
     - model/bank_model.py (its table)
   * - H6
     - The floorplan section gave 24,600 um2 for 54% of about 12,970 um2,
       which is 24,000, and the area left for the candidates did not show
       the third own-FIFO entry.
     - minor
     - Corrected. The area left (about 90 um2) is taken from the placement
       with the 3-entry FIFO (12,983 um2 of a 13,075 um2 ceiling).
     - part_route_4 (placement), own utilization check
   * - H7
     - Behind re-queues with most words in one bank, a BOOK_SEL read was
       acknowledged 35 to 52 cycles after its request, against the
       interface note's 32.
     - minor
     - Open with S6 and C6. The interface note bounds the acknowledgement
       by the six operations that can be ahead of the read: 30 cycles for
       operations of 4 cycles, 66 for operations of up to 10 behind
       one-bank re-queues. The bench keeps its 32-cycle check, and one_bank
       idles 64 cycles before reading back.
     - ``obr_part_tb`` one_bank (found with its idle removed)
   * - H8
     - After a pop a bank's successor is valid 5 cycles later, but the next
       slot's E2 comes 3 cycles after the pop, so back-to-back adds took
       alternate banks whatever the tail-bank table said, and a burst of
       adds over an even number of levels built every list in one bank.
     - minor
     - H1's restore removes this after a push. After a plain pop it stays
       (candidate F of the Bank load section changes layouts but not the
       bound).
     - model/bank_model.py (calibration against the 1.0 bench)

Review of the registered queue search
-------------------------------------

The partition's worst setup path after the rate changes ran from a node
queue's entry address through the read-return compare into the link stage's
word (+13.1 ps at SS, rate_eco_1). The compare now runs in the issue cycle
against the entries as they will stand at the return, and four match bits
are registered. A fresh reading of the changed plan paragraph and the two
changed files worked the cases below, cycle by cycle and in simulation of
the old and the new book side by side (300,000 random cycles, every output
equal), and gave two findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - Q1
     - obr_book connected ``node_read_issue_addr`` to the queues ahead of
       its declaration. slang without VCS compatibility and Icarus reject
       the file, so the sign-off RTL reading and the four-state simulation
       would stop; the flow's synthesis and Verilator accepted it.
     - major
     - The declaration moved ahead of the queues. The synthesized netlist is
       the same as before the move but for source-line attributes.
     - ``make fourstate``; sign-off's rtl check
   * - Q2
     - The plan said that only a push changes an entry's address between
       issue and return. An open writes the address too.
     - minor
     - Reworded: the opened entry is unfilled at the return and cannot
       match, so only a push's address is compared.
     - ``make formal``, with open_addr tied to the read address as in the
       book

The cases that passed were an open and a push in one cycle, a drain of the
oldest entry in the issue cycle, a fill and a close in the issue cycle, a
read issued in the commit cycle, an entry reused between issue and return,
a reset in the issue cycle and in the return cycle only, a read that skips
the SRAM because its word is queued, and refill reads on both banks. The
equivalence of the new queue with the old one is proved by ``make formal``
(k-induction, every output and the entries' state after reset), which fails
on copies without the push address or the drain term.

Hash place wait and APB reset crossing
--------------------------------------

Directed cases on the 1.1 RTL found two faults. An add was dropped as
DROP_FULL while a hash place was about to be freed: between the mover's
copy and clear steps, and while a whole execute's ID waited for the mover's
removal. An APB access begun right after rst_apb_n, while clk_core was still
in reset, was answered with the acknowledge of an access from before the
resets. The fixes and the changed plan paragraphs (Hash front end, Executes
and removals, Mover, APB and configuration bus) were then read afresh
against the requirements, with cases worked cycle by cycle and simulated on
copies of the RTL and the bench, which gave three more findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - W1
     - Sets A, B and C fill their words and the stash; a delete frees the
       way that a resident of B is copied into, and an add of B in the next
       slot finds both words full while the clear step still holds the
       stash entry. The add was dropped (DROP_FULL, STATUS bit 1, a later
       execute counting DROP_UNKN).
     - serious
     - E2 repeats an add with no hash place while the mover copies or
       clears (``move_step``), and while a stash entry has had a way of its
       words cleared since the mover last tried it (``stash_placeable``).
     - ``obr_part_tb`` hash_full,hash_release
   * - W2
     - An add whose H0 word holds an order executed whole 1 to 12 cycles
       earlier was dropped: the ID stays in its way until the mover's
       removal step.
     - serious
     - E2 also repeats such an add while an execute is unanswered or whole
       and not yet removed (``unsettled``).
     - ``obr_part_tb`` hash_full,hash_release
   * - W3
     - rst_core_n during a TOP_ID read, then rst_apb_n for 1 to 3 clk_apb
       cycles while clk_core is still in reset, then a write to VENUE_EN:
       the write ended with PREADY and the read's data during the core
       reset, and was never made.
     - minor
     - The slave starts an access only from the second edge after its
       reset, when its acknowledge synchronizer shows the true level.
     - ``obr_top_tb`` reset_apb (102 trials over the read)
   * - W4
     - A full set whose one movable resident is in way 2, a second set
       with three unmovable IDs in the stash, an add of the first set
       filling the stash, and an add of the second set in the mover's place
       slot before its successful move: the add was dropped, and the move
       freed a stash entry two slots later.
     - major
     - Open. Waiting until the mover has tried every stash entry with every
       resident (16 place steps, up to 32 slots) removed the drop in a trial
       of the RTL, but stalled the venue's events for up to about 128
       cycles on each add dropped at a full stash, against the rate of one
       event every 4 cycles, and held BOOK_SEL reads for up to 98 cycles.
       The plan and the interface note state that a move not yet begun is
       not waited for.
     - listed; no bench window (the model's mover places such an entry at
       once)
   * - W5
     - The mover advanced its resident on every failed place step while
       the entries rotated, so with four entries each entry only ever met
       one resident, and a movable entry stayed in the stash while adds
       were dropped.
     - major
     - The resident advances once a round of entries, so each entry meets
       all four residents within four rounds.
     - ``obr_part_tb`` hash_full,hash_release
   * - W6
     - rst_apb_n cleared the access fields on the edge on which it dropped
       the request. clk_core, leaving its own reset just then, could start
       the access while its synchronizer still showed the request and read
       the fields as they changed: a mix of old and cleared bits could make
       a write to another register.
     - minor
     - The reset keeps the fields on the edge that drops the request and
       clears them on a later edge of the reset.
     - no test: at the ports of an RTL simulation the old fault reads as a
       TOP_ID read without effect. The fields now stay for a clk_apb period
       (10 ns) after the request falls, and clk_core's synchronizer shows
       the fall within three clk_core periods (3.3 ns).

The cases that passed were a hold across a copy that fails (one slot, then
the add is dropped in the next place slot), a hold across a copy and clear
that succeed (two slots, then the add is inserted with exact counts), a mark
set and cleared in one cycle (the place step wins and sees the event's
forwarded write), a mark in the cycle of a stash insert, a book read waiting
behind a held add, a replace that acts as an add, STATUS and DROP_FULL set
once and only on a drop, the slave at power-up with an unknown acknowledge
(it waits for the core's reset to end, then serves a write and a read once
each), an acknowledge held through rst_core_n, back-to-back accesses, and a
withdrawn partition access followed by a new one. A full book queue and own
orders behind a held add were worked by reasoning only.
