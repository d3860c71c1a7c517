Nyons-OBR integration
=====================

``obr_top`` is a 926 x 290 um block in ASAP7 that holds eight copies of the
220 x 110 um partition ``obr_part`` around a 60 um spine. It runs on clk_core
at 1.111 ns and clk_apb at 10 ns, and on two supplies: VDD for the top and
u_part_0 to u_part_3, and VDD_SW for u_part_4 to u_part_7, which the board
may cut. The ports, registers and message formats are specified in the
interface note. Here we give what the chip needs around the block.

Both levels are signed off in release 1.0 (commit 84d8963, tag v1.0): its
``make signoff`` from a clean checkout ended in SIGNOFF PASS at obr_part and
at obr_top, and ``signoff run --release`` passed at both (record
release_2). The hand-off views so far come from that build
(``make handoff``).

The figures of this note come from release_3, the candidate build of
release 1.1 (``make signoff`` of commit a922806 from a clean checkout, and a
second top ECO round run by hand, which d474524 adds to ``make signoff``).
On it the partition gives SIGNOFF PASS (29 checks, and again with
``--release``). The top is not signed off. Its first sign-off after one ECO
round found one pin over the slew limit and one hold path below zero. After
the second round its sign-off with ``--release`` passed 28 checks and failed
two:

- clocks, with two clk_core port registers more than 55.6 ps from the mean
  (the worst, ``u_own_steer.count_q[1]``, 75.1 ps at SS) and one clock pin
  at 74.0 ps of transition at TT against 60 ps (``u_own_steer.own_ready``)
- record, because the top's cell area (4,243.5 um2) lies more than 2% from
  the recorded 4,097.1 um2.

``make handoff`` on release_3 wrote the GDS and the twelve numeric SDCs,
each loaded in plain sta, and then stopped at the UPF: repair had swapped
one clamp (``g_venue[7].g_east.g_clamp[101]``) to AND2x2_ASAP7_75t_L, a cell
that the power intent then named alone. Held dont_touch instead, the
clamps stopped the top's placement, whose repair could then buffer no
isolate_n net (RSZ-3006). The power intent now names the kit's AND2 in
each drive and threshold voltage, and the hand-off UPF names the cells
that its netlist's clamps use. release_3 is not the release. Release 1.1 will come from one ``make signoff`` of one commit from
a clean checkout, which has not run yet. Every measured figure below is
named with its record.

Pin map
-------

Top
~~~

The west edge carries the feed, own-order and update ports and clk_core, all
within the spine (y = 115 to 175 um). The north edge carries APB, resets,
pwr_good, test mode and scan above the channel between u_part_0 and
u_part_1 (x = 225 to 237 um). The flow spreads each edge's pins evenly over
its span in the order of the table, alternating between two layers, and
snaps each pin to the nearest track of its layer. The spans below are those
of the spread on the 926 x 290 um die, so a pin may lie up to one track
from them. Every pin is 0.4 um deep. In the final layout of release_3 every
pin is on the layer given and within 0.1 um of its span.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 22 14

   * - port
     - dir
     - width
     - edge
     - span (um)
     - layers
   * - feed0_valid, feed0_ready
     - in, out
     - 1, 1
     - west
     - y 174.5, 174.4
     - M4, M6
   * - feed0_data
     - in
     - 128
     - west
     - y 163.8 to 174.3
     - M4, M6
   * - feed2_valid, feed2_ready
     - in, out
     - 1, 1
     - west
     - y 163.8, 163.7
     - M4, M6
   * - feed2_data
     - in
     - 128
     - west
     - y 153.1 to 163.6
     - M4, M6
   * - own_valid, own_ready
     - in, out
     - 1, 1
     - west
     - y 153.1, 153.0
     - M4, M6
   * - own_data
     - in
     - 64
     - west
     - y 147.7 to 152.9
     - M4, M6
   * - clk_core
     - in
     - 1
     - west
     - y 147.6
     - M4
   * - upd0_valid
     - out
     - 1
     - west
     - y 147.6
     - M6
   * - upd0_data
     - out
     - 64
     - west
     - y 142.3 to 147.5
     - M4, M6
   * - upd1_valid
     - out
     - 1
     - west
     - y 142.2
     - M4
   * - upd1_data
     - out
     - 64
     - west
     - y 136.9 to 142.1
     - M4, M6
   * - feed3_valid, feed3_ready
     - in, out
     - 1, 1
     - west
     - y 136.9, 136.8
     - M6, M4
   * - feed3_data
     - in
     - 128
     - west
     - y 126.2 to 136.7
     - M4, M6
   * - feed1_valid, feed1_ready
     - in, out
     - 1, 1
     - west
     - y 126.2, 126.1
     - M6, M4
   * - feed1_data
     - in
     - 128
     - west
     - y 115.5 to 126.0
     - M4, M6
   * - clk_apb, rst_apb_n
     - in
     - 1, 1
     - north
     - x 225.5, 225.6
     - M5, M7
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - north
     - x 225.7 to 225.8
     - M5, M7
   * - apb_paddr
     - in
     - 12
     - north
     - x 225.9 to 226.6
     - M5, M7
   * - apb_pwdata
     - in
     - 32
     - north
     - x 226.7 to 228.9
     - M5, M7
   * - apb_prdata
     - out
     - 32
     - north
     - x 228.9 to 231.1
     - M5, M7
   * - apb_pready, apb_pslverr
     - out
     - 1, 1
     - north
     - x 231.1, 231.2
     - M7, M5
   * - rst_core_n, pwr_good, test_mode, scan_en
     - in
     - 1 each
     - north
     - x 231.3 to 231.5
     - M7, M5
   * - scan_in
     - in
     - 36
     - north
     - x 231.6 to 234.0
     - M5, M7
   * - scan_out
     - out
     - 36
     - north
     - x 234.0 to 236.5
     - M5, M7

The west edge holds 717 pins in 59 um, a step of 82 nm, so neighbours on
one layer are 165 nm apart. The north edge holds 159 pins in 11 um, a step
of 69 nm and 138 nm on one layer. The north-row streams (0 and 2) sit at the
top of the spine and the south-row streams (1 and 3) at its bottom, with the
own-order and update ports between them. These counts and steps are those
of release_3's layout, where routing and drc pass at these pins.

Partition
~~~~~~~~~

Every signal pin of ``obr_part`` stands on its south edge on M5, 24 x 84 nm,
at least 96 nm apart. The first and last 15 um of the edge hold no signal
pin. The spans below are from the partition's LEF of release_3, in the
partition's own frame (x from its west edge). The north row of the top is
placed R0 and the south row MX, so every pin edge faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 30

   * - port
     - dir
     - width
     - span (um)
   * - clk_core
     - in
     - 1
     - x 109.5
   * - ev_valid, ev_data
     - in
     - 1, 128
     - x 118.2 to 151.6
   * - ev_credit
     - out
     - 1
     - x 149.1
   * - own_valid, own_data
     - in
     - 1, 64
     - x 151.7 to 157.9
   * - own_credit
     - out
     - 1
     - x 156.4
   * - upd_valid, upd_data
     - out
     - 1, 64
     - x 168.7 to 185.6
   * - upd_credit
     - in
     - 1
     - x 173.0
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata
     - in
     - 1, 1, 8, 32
     - x 185.7 to 204.9
   * - cfg_ack, cfg_rdata
     - out
     - 1, 32
     - x 186.0 to 195.4
   * - rst_n
     - in
     - 1
     - x 160.9
   * - scan_en, scan_in
     - in
     - 1, 4
     - x 15.1 to 181.5
   * - scan_out
     - out
     - 4
     - x 105.3 to 205.0

The supply pins are VDD and VSS straps on M6, 0.288 um wide, across the whole
width (x 0.54 to 219.46 um), 21 of each net at a 5.4 um pitch (release_3).
The top joins them from its M7 straps.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's own port
registers, at each corner. The specification's budgets are
``[[timing.port]]`` entries of the locked sign-off limits, and the scan and
shift budgets are entries of the sign-off configuration, all counted against
the mean. The SDCs read the reference from sign-off's ``at_mean_arrival`` and
set exactly those delays against it, with a BUFx2 as the driver of every
input and 10 fF on every output. The chip must therefore clock the registers
that drive and receive these ports at the same time as that mean arrival, not
at the clk_core pin. The mean arrival at the top's
clk_core port registers is 0.921 ns after the pin at SS, 0.688 ns at TT and
0.552 ns at FF, and at its clk_apb port registers 0.172, 0.122 and 0.095 ns
(release_3).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - ports
     - mode
     - input max, min (ns)
     - output max, min (ns)
     - clock
   * - feed*_valid, feed*_data
     - func
     - 0.500, 0
     -
     - clk_core
   * - own_valid, own_data
     - func
     - 0.555, 0
     -
     - clk_core
   * - feed*_ready, own_ready, upd*_valid, upd*_data
     - func
     -
     - 0.445, 0
     - clk_core
   * - scan_in[34:0], scan_out[34:0]
     - func
     - 0.500, 0
     - 0.445, 0
     - clk_core, hold only
   * - scan_in[35], scan_out[35]
     - func
     - 0.500, 0
     - 0.445, 0
     - clk_apb, hold only
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - func
     - 5.0, 0
     -
     - clk_apb
   * - apb_prdata, apb_pready, apb_pslverr
     - func
     -
     - 5.0, 0
     - clk_apb
   * - every port
     - shift
     - 5.0, 0
     - 5.0, 0
     - its own clock at 10 ns
   * - obr_part, every port
     - func
     - 0.555, 0
     - 0.555, 0
     - clk_core
   * - obr_part, every port
     - shift
     - 5.0, 0
     - 5.0, 0
     - clk_core at 10 ns

The scan ports carry data only in shift, so in func their setup is a false
path and only their hold is timed. test_mode and scan_en are held by case
analysis in each mode (0 in func, 1 in shift). The partition gives each side
of its boundary half the period, since every partition port is registered at
its pin.

Sign-off requires every port register to lie within 5% of the period
(55.6 ps) of the mean at every corner. The partition meets it (10.9 ps at SS,
release_3). The top does not meet it in release_3. Two of its 1,204 clk_core
port registers lie outside, the worst (``u_own_steer.count_q[1]``) 75.1 ps from
the mean at SS, 67.5 ps at TT and 60.7 ps at FF. Its clk_apb port registers
lie within 5 ps of their mean. The input ports' hold is met, and the worst
hold of the whole top is +4.2 ps at FF, on a partition output
(``u_part_0/upd_data[48]``) into the return stage (release_3).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The mode SDCs in flow/constraints take their reference from a Tcl file of
the sign-off tool's installation, which the chip does not have. ``make handoff`` therefore writes one
SDC for each level, mode and corner (``sdc/obr_top_func_slow.sdc`` and so on,
twelve in all), in which every reference is a number measured on the final
layout with the SPEF of that corner, counted from the ideal clock edge. The
rest of each file is the mode SDC as it stands, and each ends with
``set_propagated_clock [all_clocks]``, as sign-off times it.

The timer derates the reference register's clock path like any other, so
sign-off counts a ``-max`` delay from that register's late arrival and a
``-min`` delay from its early one, about 5% either side of the mean. The
numbers follow the timer: an input delay is the budget plus that arrival,
and an output delay the budget minus it. A comment in each file gives the
reference register, both arrivals and the plain mean. On the same layout,
the numeric SDCs give the port slacks of the mode SDCs.

``make handoff`` loads each of them in a plain sta session on the hand-off
netlist and SPEF of its corner, the kit's Liberty files and, for the top,
the partition's view. The session refuses any file that an SDC sources and
fails on any warning or error, such as a name that matches nothing.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - clock
     - period
     - use and measured latency
   * - clk_core
     - 1.111 ns
     - everything but the APB slave. Top registers 0.939 to 1.061 ns after
       the pin at SS and 0.549 to 0.653 ns at FF. Partition registers 0.251
       to 0.332 ns after its pin at SS and 0.153 to 0.225 ns at FF
       (release_3). The worst clock transition of the top is 74.0 ps at TT,
       over the limit of 60 ps, at ``u_own_steer.own_ready`` (release_3).
   * - clk_apb
     - 10 ns
     - APB slave and its side of the crossing, asynchronous to clk_core.
       Registers 0.180 to 0.190 ns after the pin at SS, so 10 ps of skew
       (release_3).
   * - shift
     - 10 ns
     - both clocks, with scan_en = 1 and test_mode = 1

Uncertainty is 33 ps for setup and 8 ps for hold in every mode. The two
clocks have no phase relation. The crossing is a four-phase handshake with
held data, bounded by a max delay of one clk_core period each way, and needs
nothing from the chip.

rst_core_n and rst_apb_n are active low. Each is asserted asynchronously and
released through a two-stage synchronizer in its own clock, and the release
must reach the synchronizer within one period of that clock (1.111 ns and
10 ns, set as max delays in the SDC). Every register behind the synchronizers
has a synchronous reset, so the clock must run while the reset is asserted
and for at least three edges after it is released. The clk_core domain
leaves reset on the third clk_core edge after the release, through the
synchronizer and its five regional copies. No minimum assertion time is
specified, and the testbench holds rst_core_n for at least 12 clk_core
cycles.

After rst_core_n, VENUE_EN is 0x0F and the switched group is OFF. Venues 0 to
3 hold their reset for 16 cycles, then run the init sweep of 256 cycles, and
then grant credits. Events for them wait in the meantime and own orders for
them are answered with a reject. rst_apb_n resets only the APB slave. What
each reset does to an access or transfer in flight is in the interface note,
section Resets.

Power-up and power-down
-----------------------

The switched group (u_part_4 to u_part_7) is controlled by three top
registers. VENUE_EN resets to 0x0F, so venues 4 to 7 need their VENUE_EN bits
as well as PWR_CTRL.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - address
     - name
     - type
     - fields used here
   * - 0x004
     - VENUE_EN
     - RW
     - [7:0] venue enables, reset 0x0F
   * - 0x008
     - PWR_CTRL
     - RW
     - [0] switched group on request, reset 0, cleared by a loss of pwr_good
   * - 0x00C
     - PWR_STATUS
     - RO, W1C
     - [2:0] state (OFF 0, CLOCK 1, RELEASE 2, ON 3, DRAIN 4), [3] pwr_good
       synchronized, [4] isolation on, [5] switched clock enable, [6]
       switched reset held, [7] power lost (write 1 to clear), [15:8] live
       venues

Power-up:

1. The board brings VDD_SW into range and then raises pwr_good.
2. Write VENUE_EN = 0xFF, or set the bits of the switched venues in use.
3. Write PWR_CTRL = 0x1. The sequencer enters CLOCK, in which the group's
   clocks run with reset held and isolation on for 16 cycles. It then enters
   RELEASE, in which isolation is released with reset still held for 2
   cycles, and then ON, in which reset is released.
4. Poll PWR_STATUS until [2:0] = 3. With VENUE_EN = 0xFF it then reads
   0x0000FF2B once the venues are live.
5. Each partition runs its init sweep of 256 cycles and then grants credits.
   Until then its events wait at the head of their stream, which holds up the
   other venue of the stream, and its own orders are answered with a reject.

From the PWR_CTRL write, the sequencer takes 19 cycles to ON, the reset
reaches the partition's logic 2 cycles later, and the sweep adds 256, so the
first credits come about 280 clk_core cycles after the write.

Power-down:

1. Write PWR_CTRL = 0x0. The sequencer enters DRAIN, which turns isolation on
   and holds reset at once, with the clocks running for 16 cycles, and then
   OFF, which stops the clocks.
2. Poll PWR_STATUS until [2:0] = 0. It reads 0x00000F58 with VENUE_EN = 0xFF
   and pwr_good still high.
3. The board drops pwr_good and then cuts VDD_SW. A fall of pwr_good in OFF
   does not set the power-lost bit.

Own orders held inside a switched partition and its loaded slots are lost
without an update when the venue stops being live, so the strategy engine
must take the live bits of PWR_STATUS as the end of those orders. While the
group is OFF or in DRAIN, the top drops events for venues 4 to 7 (counted in
FEED_DROPS) and answers their own orders with rejects on upd0. While it is in
CLOCK or RELEASE their events wait.

pwr_good and the clamps
-----------------------

pwr_good is active high and asynchronous. It passes a two-flop synchronizer
in clk_core (``u_power_seq.u_pwr_good_sync``), and its path from the pin to
the first flop is bounded to one clk_core period (1.111 ns) with no hold
check. While the synchronized pwr_good is 0 the sequencer goes to OFF from
any state, under test_mode as well, so a rail that never came up keeps the
group off. A fall also clears PWR_CTRL[0] and, unless the group was OFF,
sets PWR_STATUS[7].

The clamps are closed within 6.7 ns of a fall at the pin, or 7.8 ns when the
first flop goes metastable, and the board must drop pwr_good at least that
long before VDD_SW leaves its range. The bound is made of these terms:

- The fall reaches the first flop within one period, so the flop captures it
  on an edge at most two periods after the fall, or three when it resolves
  to the old level.
- The second flop, ``iso_q`` and its east copy ``iso_east_q`` take one edge
  each, so isolate_n (the inverted ``iso_east_q``) falls within five periods
  of the fall (5.6 ns), or six (6.7 ns). The reset hold and clock enable
  reach the partitions on the same edge.
- isolate_n drives the tree to the 404 clamps, a clk_core path timed like any
  other, so the clamps are closed within the next period.

After a loss, we clear PWR_STATUS[7] by writing 0x80, restore the rail and
pwr_good, and write PWR_CTRL = 0x1 again.

Every output of u_part_4 to u_part_7 passes one AND2 cell (``obr_clamp``)
beside its pin, whose other input is the inverted ``iso_east_q``. That
register resets to 1, so the clamps are closed from reset until the
sequencer reaches RELEASE. The venue field of upd_data (bits 2:0) is not
used by the top, so synthesis removed those 12 clamps and the pins are left
open, which leaves 404 clamps in the final netlist of release_3.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 54

   * - partition output
     - width
     - clamp
     - seen by the top while clamped
   * - ev_credit, own_credit
     - 1, 1
     - 0
     - no credit
   * - upd_valid, upd_data[63:3]
     - 1, 61
     - 0
     - no update
   * - cfg_ack, cfg_rdata
     - 1, 32
     - 0
     - no answer, read data 0
   * - scan_out
     - 4
     - 0
     - scan_out[4v+3:4v] read 0

The inputs of the switched partitions are not isolated. The taps hold their
valids, configuration requests and update credits at 0 while a venue is not
live, and their data buses follow the spine.

The flow's UPF (flow/obr_top.upf) is written against the RTL and names
``iso_east_q`` with sense high. The netlist has no net of that name, because
``iso_east_q`` is a flop with an inverted output only, whose net is named
after a clamp's ``isolate_n`` port. The hand-off UPF is written from the
final netlist by scripts/handoff/upf.tcl. It names that net, in the
netlist's escaped form, with sense low, and keeps the domains, supplies and
power states of the flow's UPF. The script checks that every connected
output of u_part_4 to u_part_7 drives one clamp, that every clamp's enable
leads back through buffers to the QN of ``iso_east_q``, and that each
partition's supply pins join its domain's rail in the layout.

``make handoff`` then loads the hand-off UPF with OpenROAD's read_upf on the
hand-off netlist. read_upf records the names without looking them up, so the
session looks up each domain element as an instance, the isolation signal
as a net or port and each interface cell as a lib cell in use, and fails on
any that it does not find.

Test mode and scan
------------------

test_mode is 1 through shift and capture. While it is 1, APB writes to
VENUE_EN and PWR_CTRL are ignored and the power and venue sequencers keep
their state, except that a low pwr_good still forces OFF, and a loss of
pwr_good still clears PWR_CTRL[0] and sets the power-lost bit. Shift uses
scan_en = 1 and both clocks at 10 ns (100 MHz), and the clk_core chains and
the clk_apb chain may shift from one source, since no chain crosses a clock.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - scan_in, scan_out
     - chain
     - flops
     - clock
   * - 4v to 4v+3
     - the four chains of u_part_v
     - 1,760, 1,760, 1,760 and 1,758
     - clk_core through the partition's clock gate
   * - 32 to 34
     - the top's clk_core flops, west to east
     - 1,504, 1,504 and 1,503
     - clk_core
   * - 35
     - the top's clk_apb flops
     - 81
     - clk_apb

Chain lengths are those of the placed netlists of release_3, on which its
scan shift simulation ran. A full load takes 1,760 shift cycles, or 17.6 us
at 100 MHz. No chain crosses a partition, a power domain or a clock.

Every flop of the partition is in its chains (its SCAN_EXCLUDE is empty). In
the top, SCAN_EXCLUDE keeps these out of the chains, so that shift and capture
never switch a clamp, a clock enable or a reset hold:

- ``u_power_seq.*``: the sequencer's state and counter, PWR_CTRL, the
  power-lost bit, ``iso_q``, ``clk_en_q``, ``rst_hold_q`` and the pwr_good
  synchronizer
- ``g_venue_seq*``: the eight venue enable sequencers
- ``iso_east_q``, ``group_clk_en_east_q`` and ``venue_clk_en_east_q``: the
  east copies of the enables
- ``u_apb_core.venue_enable*``: the VENUE_EN register
- ``g_venue*.u_tap.u_part_rst.*``: each tap's register that drives the
  partition's rst_n
- ``*.meta_q*``: the first stage of every synchronizer

The reset synchronizers and the five regional reset copies are cleared
asynchronously, have no scan twin, and stay plain as well, which makes 112
plain registers in the top (4,704 registers, 4,592 of them on the chains,
in release_3). Shifting therefore changes neither VENUE_EN nor a
partition's rst_n pin. The taps' live registers are in the chains, and they
only qualify handshakes.

The clock gates of u_part_4 to u_part_7 pass shift clocks only while the
group's clock enable is on, and their scan_out bits read 0 while isolation is
on. Because test_mode freezes the sequencer, the group must be ON before
test_mode rises for chains 16 to 31 to shift. With VDD_SW off and pwr_good
low, those chains read 0 and no clock edge reaches the switched partitions.
In capture (scan_en = 0) a partition is clocked only if its venue clock
enable, and for venues 4 to 7 the group's, was on when test_mode rose.

In release_3 the scan shift simulation flushed every chain of both levels
with VDD_SW on and with it off, in 14,332 shift cycles each, and with the
rail off no clock edge reached u_part_4 to u_part_7. It ran on the placed
netlists, so the chains of the routed netlists were not flushed in
release_3.

Bumps and power grid
--------------------

The bumps form an 18 x 6 grid on a 50 um pitch at x = 38 + 50 i and
y = 20 + 50 j um, with 16 um pads and every centre at least 20 um from the
die edge. The domain boundary at x = 463 um runs midway between two columns.
Supply and ground alternate like a checkerboard. Over the east half a supply
bump is VDD_SW, except in the two rows within the spine (y = 120 and 170 um),
where it is VDD.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - net
     - bumps
     - where
   * - VDD
     - 36
     - 27 over the west half, 9 over the east spine rows
   * - VDD_SW
     - 18
     - east half, rows y = 20, 70, 220 and 270 um
   * - VSS
     - 54
     - both halves

Each bump feeds its net at three or six points on the M9 fingers under its
pad, as flow/obr_top/bumps.toml lists them. That map is generated by
flow/obr_top/bumps.py from the die size, and the counts above are those of
release_3's map. The IR figures count the drop from
these feed points, so whatever the bumps, the package and the board drop comes
on top of them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - layer
     - top
     - partition
   * - M1, M2
     - rails in the spine
     - rails
   * - M5
     - 0.12 um straps in the spine, 10.8 um pitch, VDD and VSS
     - 0.12 um straps, 5.4 um pitch, crossing the SRAMs' M4 bars
   * - M6
     - 0.288 um straps in the spine, 5.4 um pitch
     - 0.288 um straps, 5.4 um pitch, which are the supply pins
   * - M7
     - 0.544 um straps at 11.05 um, the partitions' column pitch over 21,
       VDD and VSS over the whole die and VDD_SW between them over the east
       half. A group lies on every partition's centre line, and the straps
       join the partitions' M6 pins
     -
   * - M8
     - 2 um straps of VDD, VSS and VDD_SW side by side, the group
       repeating every 9 um, VDD_SW's trimmed to the east half
     -
   * - M9
     - 2 um fingers, VDD and VSS every 6.25 um over the west half, VDD_SW,
       VSS and VDD every 10 um over the east half
     -

The V7 and V8 arrays fill every crossing. The partitions' VDD pins of
u_part_4 to u_part_7 join VDD_SW, the others VDD. The widths and pitches in
the table are those of release_3's final layout.

IR drop
-------

The specification allows 3% static drop per rail at 1.25 times peak load,
shared as 0.75% for the partition and 2.25% for the top, because the drops of
the two levels add. Drop is linear in load, so at the workload's own power
the limits are 0.6% and 1.8%, provided the workload is the peak load.
Percentages are of 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 42 22

   * - level
     - at 1.25 times
     - at the workload
     - measured at the workload
     - record, status
   * - obr_part
     - 0.75%
     - 0.6%
     - 0.367% (VDD, 2.57 mV) by sign-off. Own script VDD 0.367%, 0.459% at
       1.25 times
     - release_3, met
   * - obr_top
     - 2.25%
     - 1.8%
     - VDD_SW 1.488%, VDD 1.227%, VSS 1.484% by sign-off. Own script
       VDD_SW 1.416% (1.770% at 1.25 times), VDD 1.128% (1.410%)
     - release_3, met

The top's figure rests on a model that draws each partition's current at one
node on its M6 pins (top_ir_2). The present grid puts VSS and each
partition's own supply beside the partition's centre line, where that node
lies. Its M7 straps were checked with the kit's DRC deck die-wide on M6 to
M9 before a routed layout used them (top_ir_4), and sign-off's drc passes
on release_3 (540 of the die's 2,697 windows). In release_3 each rail is
worst at a partition's node, VDD_SW at u_part_7, VDD at u_part_2 and VSS at
u_part_5. The worst VDD point of signoff_top_7, a clock buffer in the
boundary channel's rows above the spine, stood in rows that the floorplan
no longer has.
The assumptions behind these figures are listed in the note of estimated
figures.
