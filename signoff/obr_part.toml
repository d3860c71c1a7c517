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
