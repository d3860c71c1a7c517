Verification 4: benches and mutants of the 1.1 RTL
===================================================

The partition's RTL changed for findings F1, E2 and H1 (6fcd43c), and both
benches gained cases. We ran coverage and mutants at each level on that RTL
with its benches, each level in an ``--only design,bench,coverage,mutants``
run of its own.

New cases
---------

=================== ======== ==================================================== ======================
case                level    what it checks                                       figure on 1.1 (1.0)
=================== ======== ==================================================== ======================
full_store          obr_part 512 live orders, every own slot live: delete and     4.00, 4.00, 4.00
                             add, whole execute and add, and near a full store     (5.99, 5.99, 5.00)
                             with one bank's chain empty a delete and two adds;
                             DROP_FULL and STATUS at a full store; 4.0 bar
one_bank            obr_part re-queues with neighbours and tail in one node bank, 5.49, 8.09, 4.00,
                             also with the node there, re-queues on their own      8.11, 4.72 (no bar;
                             level, a book in even nodes only; node numbers read   listed in
                             back through BOOK_SEL                                 signoff/pending)
own_rate            obr_top  own orders every 4 cycles to venues 1 and 5; fails   0 wait cycles (128)
                             on any wait
full_store          obr_top  512 live orders at venues 2 and 6, delete and add    4.000, 4.000
                             and whole execute and add; 4.0 bar
=================== ======== ==================================================== ======================

The partition bench also checks the sweep's credits cycle by cycle (4 event
credits in R+258 to R+261, 3 own credits in R+258 to R+260), and
reset_boundary uses all three own FIFO entries at once. Runs were paired
(``+test=reset,reset_boundary``) to keep the partition's bench at 12 runs.

Coverage and mutants
--------------------

=========== ============================ ============================ ===========================
level       lines, branches              mutants, all                 mutants, control
=========== ============================ ============================ ===========================
obr_part    100%, 100%                   29 of 30 (1 proved           20 of 20
                                         equivalent by the tool)
obr_top     99.94%, 99.47%               27 of 30 (3 proved           18 of 20 (17 of 20
                                         equivalent by the tool)      before the top
                                                                      full_store)
=========== ============================ ============================ ===========================

The draws are those of 1.0 with two numbers moved by the changed lines. The
survivors and their status:

======= ====================================== =====================================================
mutant  change                                 status
======= ====================================== =====================================================
part 26 obr_mover.sv:382, resident_bank        equivalent, the argument of Verification 2 (partition
        inverted after the load                25); obr_mover.sv has not changed since 1.0
top 14  obr_exec_queue.sv:55                   equivalent, Verification 2; file unchanged
top 19  obr_feed_steer.sv:42                   equivalent, Verification 2; file unchanged
top 25  obr_reset_copy.sv:11                   equivalent, Verification 2; file unchanged
top 109 obr_hash.sv:210                        equivalent, Verification 2; file unchanged
top 105 obr_freelist.sv:71, bank 0 refills     caught by the top's full_store in sign-off's own
        with one free node or none             draw (on an RTL copy it reads 4.018 cycles an event
                                               against 4.0); a survivor of 1.0
top 98  obr_own.sv:308, own records lower      not killed by any bench that sign-off runs (below)
        slot 7 as removals do
======= ====================================== =====================================================

Mutant 98 changes behaviour only once the sequence counter has run more than
2^47 adds past slot 7's sequence, about 7 days of adds at one every 4 cycles,
which no simulation reaches through the ports. The directed test of
Verification 3 reaches it by depositing the counter, and ``make mutant-tests``
runs it. Sign-off simulates its mutants on one flat netlist of the top in
which no register keeps its name, so a bench that sign-off runs cannot make
that deposit. The mutant is not equivalent, so it stays a listed survivor.
We did not add a preset of the counter to the design to reach it.

The top's figures are from ``signoff run signoff/obr_top.toml --only
design,bench,coverage,mutants -j 3`` on dce2135 (996 s for the mutants), the
partition's from the same run at its level on 6fcd43c (194 s). What was not
run: gate-level simulation of the new cases outside sign-off's own gatesim
check.
