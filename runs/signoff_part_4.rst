Sign-off partition 4: the partition rebuilt from a clean checkout
=================================================================

The build folder was lost with the machine that held it, so the partition
was rebuilt from the committed files on a new machine of the same kind,
with the same thread counts as before (4, and 10 for routing, the ECO and
finishing)::

  make part-final PART_ROUTE_CORES=10
  signoff run signoff/obr_part.toml -j 8 --only parasitics --out build/signoff/part_eco
  make part-eco PART_ROUTE_CORES=10
  make part-abstract
  signoff run signoff/obr_part.toml -j 4 --record

  SIGNOFF PASS obr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's RTL, flow and configuration are those of d854b2a, which
match those of part_route_2 and part_eco_1 except for two comment and
buffer-removal changes in the ECO stage made for the top.

The rebuild repeated the earlier runs round for round. Detailed routing
went through 18,347, 2,322, 1,751, 32, 4, 4 and 0 violations as in
part_route_2. The ECO found the same 25 hold endpoints, freed the same
95 nets, stopped once on the same SE pin without access
(u_hash.next_op[134]), freed 72 nets around it and routed through 793,
49, 36, 2, 2 and 0 violations, as in part_eco_1. Sign-off wrote the same
20 figures to runs/signoff.csv, so the file did not change.

=================== ================ ================
figure              signoff_part_3   signoff_part_4
=================== ================ ================
verdict             PASS, 28 checks  PASS, 28 checks
setup, func SS      +22.7 ps         +22.7 ps
hold, func FF       +3.5 ps          +3.5 ps
port skew, SS       --               16.5 ps (at most 55.6)
static IR           0.354%           0.354% (VSS, 2.48 mV)
drc                 0, 49 windows    0, 49 windows
power               39.70 mW         39.70 mW
wire length         358,336 um       358,336 um
=================== ================ ================

On this machine the partition took 67 minutes from synthesis to GDS
(detailed routing 33 minutes), 28 minutes for the ECO stage with its
finishing, and 33 for the sign-off run beside the top's flow. The drc check ran on 49 of the die's 242 windows, as the
command samples them; the other windows were not checked.
