Nyons-OBR estimated figures
===========================

The sign-off figures of Nyons-OBR come from the kit's views and the
specification's loads, and five of those inputs are estimates: the SRAMs'
timing views, the partition's timing views as the top sees them, the SRAM
power, the workload as the peak load, and the partition as one node in the
top's IR solver. We list here each figure that rests on them and what it
affects. The figures are those of release_3, the candidate build of
release 1.1, unless another record is named.

On release_3 the partition gives SIGNOFF PASS (29 checks, and again with
``--release``). The top does not. Its first sign-off after one ECO round
found one pin over the slew limit and one hold path below zero. After a
second ECO round its sign-off failed the clocks check (two port registers
more than 55.6 ps from the mean, the worst 75.1 ps at SS, and one clock pin
at 74.0 ps of transition at TT against 60 ps) and the record check. The
top's figures are therefore open whatever their estimates. Nor is release_3
the release. Release 1.1 will come from one ``make signoff`` of one commit
from a clean checkout, which has not run yet.

SRAM timing views
-----------------

The kit gives fakeram_256x128 and fakeram_256x64 a typical view only, so the
same Liberty file serves the slow and the fast corner. The partition's SDCs
derate the SRAM cells by 10% each way (0.90 early, 1.10 late) in both modes,
and the project's own flat timing keeps that 10%. The derate is set on cell
delays, so it scales the SRAMs' clock-to-data arcs. The setup and hold checks
at the SRAM inputs are taken from the typical view without a derate. Read
data arrives 218 ps after the clock in the kit's typical view, which the
derate makes 240 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - record
   * - partition setup, func
     - +25.7 ps (SS), +228.7 ps (TT), +302.8 ps (FF)
     - release_3
   * - partition hold, func
     - +14.0 ps (FF), +22.4 ps (TT), +30.2 ps (SS)
     - release_3
   * - partition setup, shift
     - +4.617 ns (SS)
     - release_3
   * - hash compare path, SRAM data to register
     - starts 240 ps into the 1,078 ps left after uncertainty
     - the plan, Budgets
   * - the partition's Liberty views
     - written from the same database
     - release_3
   * - flat timing of both levels
     - setup met (+25.7 ps at SS), hold met (+9.8 ps at FF)
     - release_3

These figures affect the partition's sign-off at SS and FF on every path
that starts at an SRAM output or ends at an SRAM input, and through the views
the top's timing. An SS or FF SRAM that moved more than 10% from typical
would move them by the difference. In release_3 SRAM paths set the
partition's worst slack. The worst setup path at SS and TT starts at H1's
read data (``u_h1.u_macro/rd_out[84]``), and the worst hold path at FF ends
at N1's write data (``u_n1.u_macro/wd_in[99]``, +14.0 ps). Write-data pins
are among the checks that the derate leaves at their typical values. The
first routed partition missed hold at four of them (-8 ps in signoff_part_1,
on the layout of part_route_1), and that record stands as the earlier case
of the same check.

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
top met against the view (phys_5, signoff_part_5). Those records describe
the views before the change and are kept for that reason. release_3's views
state the 320 ps limit on all 251 input pins and buses, and sign-off finds
no pin of its top over the limit at any corner (worst 309.4 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - record
   * - top setup, func
     - +17.7 ps (SS), +169.8 ps (TT), +245.3 ps (FF)
     - release_3
   * - top hold, func
     - +4.2 ps (FF), +17.2 ps (TT), +22.0 ps (SS)
     - release_3
   * - flat setup, func SS
     - +25.7 ps in the partitions, +35.9 ps in the top
     - release_3
   * - flat hold, FF
     - +14.0 ps in the partitions, +9.8 ps in the top
     - release_3

The project's clock check also takes each partition's clock insertion from
the clock-tree arcs of its view (phys_scripts_1). Flat timing reads both
levels' netlists and extractions instead of the views. On release_3 it meets
setup and hold in func and shift at SS and FF. Its worst setup is the
partition's own path (``u_hash.port_wdata[194]``, +25.7 ps at SS, as in the
partition's sign-off), and its worst hold in the top, +9.8 ps at FF, is
above the +4.2 ps that the top's sign-off reads against the views on a
partition output (``u_part_0/upd_data[48]`` into ``u_return_1``).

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
     - 39.80 mW (sign-off), 39.56 mW (own script), each with 7.0 mW of
       SRAM
     - release_3
   * - partition static IR at the workload
     - 0.367% VDD and 0.321% VSS (sign-off); VDD 0.367%, and 0.459% at
       1.25 times (own script)
     - release_3
   * - top power at the workload
     - 333.1 mW (sign-off), 331.2 mW (own script)
     - release_3, open
   * - top static IR at the workload
     - VDD_SW 1.488%, VDD 1.227%, VSS 1.484% (sign-off); VDD_SW 1.416%,
       VDD 1.128% (own script)
     - release_3, open
   * - top IR study with 39.7 mW per partition
     - variants V0 to V3
     - top_ir_2

These figures affect the IR verdict at both levels. The SRAM current is drawn
at each macro instance, so the estimate moves both the total and the drop
near the SRAM columns. The study of top_ir_2 was not repeated. It solved grid
variants on the floorplan of that time, and it stands as the reason for the
grid that release_3 keeps (section Partition as one node in the top's IR).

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
     - release_3
   * - own slots live
     - 8 in the partition, 64 in the top
     - release_3
   * - power window
     - 1,821.5 to 7,147.9 ns (partition), 5,818.5 to 10,326.6 ns (top)
     - release_3
   * - power and IR figures
     - as in the table above
     - release_3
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
     - VDD_SW 1.488%, VDD 1.227%, VSS 1.484% against 1.8%
     - release_3, open
   * - top static IR, own script
     - VDD_SW 1.416% (1.770% at 1.25 times), VDD 1.128% (1.410%)
     - release_3, open
   * - share of the drop in the partitions' M6 pins, M7 grid of release_3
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

The figures of top_ir_2 and top_ir_4 were not measured again on release_3,
and they stand for these reasons:

- top_ir_4 solved the M7 grid that release_3 keeps (its group G10), with
  the partitions' loads only, before the M8 tracks were split by half
  (top_ir_5). The split changes the other shares, so the percentages hold
  for that grid only.
- The drop with M7 and everything above it ideal rests only on the
  partitions' M6 pins, which release_3's LEF keeps (0.288 um straps at a
  5.4 um pitch), and on 39.7 mW a partition, against 39.8 mW in release_3.
- The spread load and variants V1 to V3 were solved on the grid of that
  time, before V1 and V2 were taken. They measure the model and those
  grids, not release_3's.

This model affects the top's IR verdict and the choice among its grid
levers. The strap placement of variant V2 suits the single node more than it
suits the chip (1.20% against 1.31% with the load spread). release_3's grid
takes both V1 and V2, with the strap groups of top_ir_4 and the M8 split of
top_ir_5. Wider partition M6 pins (0.288 to 0.544 um) have not been tried.
top_ir_3 predicted that they would halve the M6 share on the grid of that
time.
