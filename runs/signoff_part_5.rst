Sign-off partition 5: new timing views, the layout of signoff_part_4
====================================================================

The flat run of phys_5 missed setup by 130.6 ps at SS into
u_part_5/u_cfg.wdata_q[22], on a path that the top's timing against the
partition's view met. Reading the path (phys_5's flat report) and the view
gave the cause:

- The top's net from ``place15113`` (BUFx5) reaches the configuration write
  data pins of u_part_5 and u_part_7 with a transition of 1,115 ps at SS,
  after 368 ps of wire. The partition's first cell behind the pin then takes
  177 ps where it takes 33 ps with a sharp edge.
- The view's setup and hold arcs are scalars (write_timing_model takes them
  at the one input transition that the session's SDC gives), and the view
  wrote no transition limit on its input pins. The top's timing therefore
  charged nothing for the slow edge, and neither the top's repair nor
  sign-off's electrical check saw the pin: at the top, 589 of the 1,968
  partition input pins were over 320 ps in the layout of signoff_top_6, and
  1,319 over 150 ps (own STA on sign-off's SS extraction of that layout).
- The session took the data inputs with the flow's BUFx2 driving cell, which
  write_timing_model also counts into every arc.

Change (flow/constraints/obr_part.sdc, flow/obr_part/abstract.tcl): the
sessions that write the views give the data inputs a bare transition of
320 ps for setup and 0 ps for hold, and no driving cell; each view then
states max_transition 320 on every input pin and bus (251 of them), and the
session stops if it finds none. Outside those sessions the SDC is unchanged
in effect: clk_core and the data inputs keep the BUFx2 driving cell.

The views were written again from the layout of signoff_part_4 (one session
a corner); the LEF is byte for byte the same. At u_part_5's cfg_wdata[22],
for example, the slow view's setup arc went from -66.7 to -13.4 ps (rise)
and its hold arc from 97.6 to 103.5 ps. Against the layout of signoff_top_6
the new views put two partition input pins below zero setup slack (-28.1 ps
at u_part_5/cfg_wdata[22], -23.8 at u_part_7), against none with the old
ones.

Since the SDC is an input of the partition's synthesis, the partition's
sign-off ran again on the same layout with the changed file::

  signoff run signoff/obr_part.toml -j 4 --record --out build/signoff/obr_part5

  SIGNOFF PASS obr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals signoff_part_4's (setup +22.7 ps at SS, hold +3.5 ps
at FF, IR 0.354%, 49,070 cells), and runs/signoff.csv did not change. The
run took 21 minutes, beside the top's flow.

The partition's layout was not rebuilt for this record: a clean build
synthesizes it again from the changed SDC, whose only effect is on the
views.
