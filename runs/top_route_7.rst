Top route 7: the grid of top_ir_4, and the ECO with the corrected port reference
===============================================================================

The top built from floorplan to GDS with the flows of top_route_6 (dda2ef7)
and two floorplan changes, on the partition views of signoff_part_5, then
once through the ECO stage with the fixes that top_route_6 found. Threads:
4, 6 for detailed routing and finishing, 8 for the ECO. The flow files of
this run are those of the commit that records it, except that the scan
output ports' old nets were renamed in the ECO (eco_pre_design.tcl), where
the committed floorplan now renames them itself.

Changes
-------

- Grid: G10 of top_ir_4. Every M7 strap group holds VSS on the partition's
  centre line and 1.4 um either side, and the partition's own supply 0.7
  and 2.1 um either side; the straps take about half of the M7 tracks.
- The scan port buffers stand in the spine's rows at least 2.5 um below the
  partitions' halo. top_ir_4 found buffers placed in the halo rows of the
  channel at over 100 mV in the solver.
- ECO: the SDC is read again after the extraction, so that the port
  budgets count from the mean clock arrival that sign-off uses; the
  resizer estimates the changed nets from placement (RSZ-0074 stopped it on
  the port logic's global routes in top_route_6); HB4xp67 port hold cells
  on paths with less than the ECO's 25 ps of setup slack become HB1xp67,
  and the port hold repair weighs each cell against the pin's setup slack;
  the old nets of the scan output ports are renamed, since written as
  Verilog they read as the ports themselves.

Stages
------

======================== ==============================================
stage                    result
======================== ==============================================
placement repair         1,580 slew violations, 5,291 buffers (timing-
                         driven round 1)
tree (estimates)         14 distant sinks moved; 2,180 scan hold
                         buffers, 1,690 port hold cells; setup +20.4 ps,
                         hold +15.2 ps
global routing           overflow 0, M7 capacity 876,807 against
                         1,198,054 in top_route_6 (0.48% used); setup
                         +6.4 ps, hold +2.3 ps, 184 slew pins (flow's
                         estimates)
detailed routing         11,886, 1,681, 1,085, 20, 0 violations: 5
                         rounds, 41 minutes at 6 threads
ECO                      before: setup -3.5 ps, hold -5.4 ps (sign-off's
                         extraction, SDC read after it); 89 slew
                         violations repaired (88 buffers); 20 HB4xp67
                         made HB1xp67; no port hold cell needed; setup
                         repair on 310 endpoints to +25.2 ps, hold on 116
                         to +10.0 ps (5 buffers), on the ECO's estimates;
                         452 nets rerouted
======================== ==============================================

The ECO's detailed routing went through 3,765, 206, 135, 3, 1, 1 and 0
violations; it took 34 minutes with its finishing.

Result
------

Sign-off's timing group on the result (the run before signoff_top_7, which
repeats its figures):

======================== ================================= =================================
item                     signoff_top_6 (top_route_5)       signoff_top_7 (this run)
======================== ================================= =================================
setup, func SS / TT / FF -2.2 / +151.6 / +230.4 ps         +12.4 / +172.2 / +249.0 ps
hold, FF / TT / SS       +9.9 / +15.9 / +21.5 ps           +8.0 / +17.8 / +20.5 ps
port skew SS / TT / FF   31.4 / 17.9 / 19.5 ps             28.1 / 16.1 / 10.1 ps
clock transition, TT     80.4 ps on 2 pins                 53.9 ps worst, none over 60
slew, SS                 21 pins, worst 757 ps             177 clamp inputs, worst 961 ps
IR VDD_SW / VDD / VSS    2.08 / 2.48 / 2.92%               1.90 / 1.99 / 1.89%
======================== ================================= =================================

In top_route_5 repair had buffered these nets with always-on cells (411 of
them, finding F9), which kept their edges within the limit. Held unbuffered
as the plan asks, the nets bring the partitions' output edges to the clamps
over the whole distance the placer left. The layout pictures of the die and of
the west spine are runs/obr_top_route_die.png and runs/obr_top_route.png.

Left open
---------

- The clamps beside their partition pins from the floorplan on, with the
  isolation enable's buffer tree built to them (top_route_6 shows why not
  in an ECO).
- VDD's worst point, a clock buffer of the spine's tree in the boundary
  channel's rows above the spine (466.1, 176.0 um). Why that point is worst
  was not analysed; top_ir_4 saw cells in the channels' rows next to the
  partitions read far more drop than the spine's rows, so keeping the
  spine's cells out of those rows, or strapping them, is the change to
  judge first.
