Partition placement 3: the hash compare path and a 220 x 110 um outline
========================================================================

Runs 5 and 6 placed the partition after the own table had moved its match a
cycle earlier, with OWN_SLOTS at 8. Synthesis gave 49,228 cells, of them
6,972 flops, and 5,960 um2 of standard cells.

Run 5, in the 240 x 120 um outline of run 1, met timing at placement with
34 ps to spare, and its global route had no overflow at 19% of the tracks in
use. It also showed that the outline was now too loose (45.5%) and that the
early sign-off run rejected the constraints::

  FAIL  constrained  17 of 19 items passed
        fail input_delay/func: 4 inputs have no set_input_delay: scan_in[0], ...
        fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], ...
  FAIL  sdc          15 of 20 items passed
        fail driver/func: clk_core: no set_driving_cell for both edges, min and max

The floorplan check also stopped chain 1 after 1,697 flops. The chain was
whole, but one SI hung from the fourth buffer of the repair tree on
``u_hash.hash_op_valid``, deeper than the check followed.

Fix
---

- Outline 220 x 110 um, which puts cells, taps and SRAMs at 54% of the core.
- The functional SDC gives the scan ports the same half-period budget as the
  other ports, and both SDCs put BUFx2_ASAP7_75t_R on clk_core. The sessions
  that write the block's views set ``writing_views`` and leave that driver out.
- The floorplan check follows an SI through up to 16 buffers.

Run 6 then gave::

  worst slack max -19.0
  tns max -27.4
  cells 47401 (flops 6972), taps 3006; SLVT 7.7% LVT 21.6% RVT 70.8%
  cell+tap area 6654 um2, macros 6320 um2, core 23998 um2, utilization 54.1%

Both failing endpoints end the hash compare of E2, which the plan names as a
risk, and the next 13 endpoints are in ``u_hash`` too. The worst path takes H0
read data (240 ps with the fakeram derate) through a 48-bit tag compare, done
at 562 ps, and the hit and way select, done at 830 ps, and takes 230 ps more
to the book operation register::

  239.8   239.8 v u_h0.u_macro/rd_out[82] (fakeram_256x128)
   57.0   296.8 ^ _54372_/Y (XOR2x2_ASAP7_75t_R)
   ...
   31.3   830.8 ^ place5273/Y (BUFx6f_ASAP7_75t_L)
   71.3   902.0 ^ place5272/Y (BUFx2_ASAP7_75t_L)
   84.1   986.1 ^ _64630_/Y (OA211x2_ASAP7_75t_R)
   ...
  -19.0   slack (VIOLATED)

The compare itself sits in the hash channel, as planned (x = 23 um). The
decision after it does not: the path crosses to the node channel (x = 75 um),
on to the main region (x = 134 um), back to the node channel (x = 79 um) and
ends at x = 119 um, about 200 um of wire for logic that joins the hits with
the stash, execute-queue and slot state. Keeping the E2 decision and the book
operation register beside the hash channel, by a region or by moving the
register, is the placement fix. Timing repair after the tree may also close
the 19 ps by sizing, since the last stage drives 17 loads through a BUFx2.

=============================== ============== ==============
figure                          run 5          run 6
=============================== ============== ==============
outline (um)                    240 x 120      220 x 110
placed utilization              45.5%          54.1%
placed WNS at SS (ps)           +34.0          -19.0
placed TNS at SS (ps)           0              -27.4
WNS at global route (ps)        -18.7          -61.0
global route overflow           0 (19% used)   0 (24% used)
SLVT share of cells             17.3%          7.7%
early sign-off                  FAIL           FAIL (shift ports only)
=============================== ============== ==============

The early run of run 6 fails only because the sign-off configuration gives
no port budget for the shift mode. With a ``[[timing.port]]`` for ``*`` in
``shift`` (input and output 0 to 5 ns, BUFx2_ASAP7_75t_R, 10 fF) in a scratch
copy of the configuration, the same run gave SIGNOFF PARTIAL.

Not checked: the clock tree, hold repair (at FF with ideal clocks the worst
hold is -1.9 ps, at the SRAMs' write data), detailed routing and IR drop.
