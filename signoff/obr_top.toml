include = ["signoff/obr_top.limits.toml", "flow/obr_top/bumps.toml"]
design = "designs/obr_top.json"
patience = 3

[files]
synth = "build/obr_top/results/asap7/obr_top/base/1_2_yosys.v"
odb = "build/obr_top/results/asap7/obr_top/base/6_final.odb"
gds = "build/obr_top/results/asap7/obr_top/base/6_final.gds"

# Scan ports are held in func mode by case analysis; they keep the stream ports' budget.
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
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

# Clocks, resets and static controls carry the board's driver only.
[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pwr_good"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["flow/constraints/obr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/obr_top_shift.sdc"]

[[macro]]
name = "obr_part"
lef = "build/obr_part/obr_part.lef"
gds = "build/obr_part/results/asap7/obr_part/base/6_final.gds"
lib = { slow = "build/obr_part/obr_part_slow.lib", fast = "build/obr_part/obr_part_fast.lib", typical = "build/obr_part/obr_part_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Power is taken over the workload's saturated window, with every venue and own slot live.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
