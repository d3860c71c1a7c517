Nyons-OBR estimated figures
===========================

The sign-off figures of Nyons-OBR come from the kit's views and the
specification's loads, and five of those inputs are estimates: the SRAMs'
timing views, the partition's timing views as the top sees them, the SRAM
power, the workload as the peak load, and the partition as one node in the
top's IR solver. We list here each figure that rests on them and what it
affects. The partition
is signed off (signoff_part_4, signoff_part_5). The top is not
(signoff_top_7), so its figures are open whatever their estimates.

SRAM timing views
-----------------

The kit gives fakeram_256x128 and fakeram_256x64 a typical view only, so the
same Liberty file serves the slow and the fast corner. The partition's SDCs
derate the SRAM cells by 10% each way (0.90 early, 1.10 late) in both modes,
and the project's own flat timing keeps that 10%. The derate is set on cell
delays, so it scales the SRAMs' clock-to-data arcs. The setup and hold checks
at the SRAM inputs are taken from the typical view without a derate. Read
data arrives 218 ps after the clock in the typical view, which the derate
makes 240 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - record
   * - partition setup, func
     - +22.7 ps (SS), +239.4 ps (TT), +279.6 ps (FF)
     - signoff_part_4
   * - partition hold, func
     - +3.5 ps (FF), +14.9 ps (TT), +35.3 ps (SS)
     - signoff_part_4
   * - partition setup, shift
     - +4.60 ns
     - signoff_part_4
   * - hash compare path, SRAM data to register
     - starts 240 ps into the 1,078 ps left after uncertainty
     - the plan, Budgets
   * - the partition's Liberty views
     - written from the same database
     - signoff_part_4
   * - flat timing of both levels
     - setup met (+22.7 ps at SS), hold met (+10.1 ps at FF)
     - phys_7

These figures affect the partition's sign-off at SS and FF on every path
that starts at an SRAM output or ends at an SRAM input, and through the views
the top's timing. An SS or FF SRAM that moved more than 10% from typical
would move them by the difference. The records give the partition's worst
slack but not whether an SRAM path sets it. The first routed partition
missed hold at four SRAM write-data pins (-8 ps in part_route_1), which are
among the checks that the derate leaves at their typical values.

Partition timing views
----------------------

The top sees each partition through its LEF and a slow, fast and typical
Liberty view (``make part-abstract``), and the top's SDCs derate the
partition instances by 10% each way, since sign-off counts them as views
with no corner of their own. Every top path that starts or ends at a
partition pin is therefore timed against the view's arcs and the
partition's port budget of 555 ps on each side.

The views' setup and hold arcs are single values, taken at one input
transition. They are written with a 320 ps edge at every data input for
setup and a sharp one for hold, without a driving cell, and each view sets
max_transition 320 on its inputs, so the top must deliver no slower edge.
Before that, the views had been taken with the flow's BUFx2 driving cell and
stated no limit: the top delivered up to 1,115 ps at u_part_5's
configuration inputs, and flat timing missed by 130.6 ps on a path that the
top met against the view (phys_5, signoff_part_5).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - record
   * - top setup, func
     - +12.4 ps (SS), +172.2 ps (TT), +249.0 ps (FF)
     - signoff_top_7
   * - top hold, func
     - +8.0 ps (FF), +17.8 ps (TT), +20.5 ps (SS)
     - signoff_top_7
   * - flat setup, func SS
     - +22.7 ps in the partitions, +30.6 ps in the top
     - phys_7
   * - flat hold, FF
     - +10.1 ps in the partitions, +13.6 ps in the top
     - phys_7

The project's clock check also takes each partition's clock insertion from
the clock-tree arcs of its view (phys_scripts_1). Flat timing, which reads
both levels' netlists and extractions instead of the views, now agrees with
the views on the boundary paths: its worst setup is the partition's own
path, as in the partition's sign-off.

SRAM power
----------

The specification gives 1.5 mW for each 256x128 SRAM and 1.0 mW for each
256x64 SRAM as estimates. Sign-off adds them to each instance from the
partition's limits, and the project's IR script does the same. A partition
holds four of the first and one of the second, so each copy carries 7.0 mW
of SRAM power, and the top carries 56 mW in its eight copies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - record
   * - partition power at the workload
     - 39.70 mW, 7.0 mW of it SRAM
     - signoff_part_4
   * - partition static IR at the workload
     - 0.354% (sign-off), 0.336% and 0.420% at 1.25 times (own script)
     - signoff_part_4, phys_5
   * - top power at the workload
     - 332.0 mW (sign-off), 329.6 mW (own script)
     - signoff_top_6, phys_5, open
   * - top static IR at the workload
     - VDD_SW 1.90%, VDD 1.99%, VSS 1.89% (sign-off); VDD_SW 1.777%, VDD
       1.994% (own script)
     - signoff_top_7, phys_7, open
   * - top IR study with 39.7 mW per partition
     - variants V0 to V3
     - top_ir_2

These figures affect the IR verdict at both levels. The SRAM current is drawn
at each macro instance, so the estimate moves both the total and the drop
near the SRAM columns.

The workload as peak load
-------------------------

The specification sets the IR limit at 1.25 times peak load, which is every
venue at full event rate with every own slot live. The plan turns the shares
of 0.75% and 2.25% into limits of 0.6% and 1.8% at the workload's own power,
because drop is linear in load. That holds only if the workload is the peak
load. The workload run (``test=workload``) offers every venue more than it
can take and keeps every slot live.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - record
   * - events per venue in the workload
     - one every 4.00 cycles at both levels
     - signoff_part_4, signoff_top_6
   * - own slots live
     - 8 in the partition, 64 in the top
     - signoff_part_4, signoff_top_6
   * - power window
     - 1,823.7 to 7,147.9 ns (partition), 5,808.5 to 10,317.7 ns (top)
     - signoff_part_4, signoff_top_6
   * - power and IR figures
     - as in the table above
     - signoff_part_4, signoff_top_5, signoff_top_6, phys_5
   * - the IR limits at the workload
     - 0.6% (partition), 1.8% (top)
     - the plan, Power

Nothing shows that no other event mix, data pattern or update burst draws
more current than the workload. At the top, each partition is taken at the
power of the partition's own run rather than at its activity in the top's
workload. The 1.25 times figures of the own script are the workload's drop
scaled linearly. These affect every IR figure and both IR limits.

Partition as one node in the top's IR
-------------------------------------

In sign-off's solver a partition draws its whole current at one node tied to
the middle of each of its M6 supply pins, so the current reaches it sideways
along those pins (top_ir_2). The partition's own run feeds it over the same
M6 pins, so the drop along them appears only in the top's figure. The
project's IR script uses the same solver (openroad's analyze_power_grid) and
sets each partition's power on its instance.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - record
   * - top static IR at the workload
     - VDD_SW 1.90%, VDD 1.99%, VSS 1.89% against 1.8%
     - signoff_top_7, open
   * - top static IR, own script
     - VDD_SW 1.777% (2.221% at 1.25 times), VDD 1.994% (2.493%)
     - phys_7, open
   * - share of the drop in the partitions' M6 pins, present grid
     - VDD_SW 26% (2.65 mV), VDD 27% (2.33 mV), VSS 15% (1.50 mV) of the
       mean
     - top_ir_4
   * - VDD_SW drop with M7, M8, M9 and every via ideal
     - 1.13%
     - top_ir_2
   * - worst drop with the load spread over each partition's M6 crossings
     - 1.31% (0.72% mean)
     - top_ir_2
   * - VDD_SW with grid variants V1, V2 and V3
     - 2.59%, 2.63%, 2.08%, against 3.08% for the grid before V1 and V2
     - top_ir_2

This model affects the top's IR verdict and the choice among its grid
levers. The strap placement of variant V2 suits the single node more than it
suits the chip (1.20% against 1.31% with the load spread). The present grid
takes both V1 and V2, and the next change is wider partition M6 pins
(0.288 to 0.544 um), which top_ir_3 predicts would halve the M6 share.
