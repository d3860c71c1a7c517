include = "signoff/obr_part.limits.toml"
design = "designs/obr_part.json"

[files]
synth = "build/obr_part/results/asap7/obr_part/base/1_2_yosys.v"
odb = "build/obr_part/results/asap7/obr_part/base/6_final.odb"
gds = "build/obr_part/results/asap7/obr_part/base/6_final.gds"

# Every partition port is registered next to its pin, so each side of the boundary gets half a period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift mode every port gets half of the 10 ns period on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/obr_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/obr_part_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Registers are word aligned, reserved message bits are ignored, and the
# stream's pair bit and the own order's venue field were used by the top to
# steer the transfer here.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "ev_data[120]", "ev_data[121]", "ev_data[122]", "ev_data[123]", "ev_data[124]", "ev_data[125]", "ev_data[126]", "ev_data[127]", "ev_data[7]", "ev_data[2]", "own_data[51]", "own_data[52]", "own_data[53]", "own_data[54]", "own_data[55]", "own_data[56]", "own_data[57]", "own_data[58]", "own_data[59]", "own_data[60]", "own_data[61]", "own_data[62]", "own_data[63]", "own_data[2]", "own_data[3]", "own_data[4]"]
reason = "byte address bits, reserved fields, and the steering fields that the top has already used"

# A partition reports itself as venue 0, and the top fills in the venue field.
[[allow]]
what = "constant_output"
names = ["upd_data[0]", "upd_data[1]", "upd_data[2]"]
reason = "the update's venue field is 0 at the partition and set by the top's merge"

# Each stash entry's valid bit is written 1 with every entry and never cleared
# (stash_valid says which entries hold a key), so synthesis ties it to 1.
[[retimed]]
registers = ["u_hash.stash_way[57]", "u_hash.stash_way[115]", "u_hash.stash_way[173]", "u_hash.stash_way[231]"]
reason = "the stash entries' valid bits are always written 1, and synthesis ties them to 1"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Power is taken over the workload's measured window, with every own slot live.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
