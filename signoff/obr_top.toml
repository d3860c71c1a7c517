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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["feed0_data[7]", "feed0_data[120]", "feed0_data[121]", "feed0_data[122]", "feed0_data[123]", "feed0_data[124]", "feed0_data[125]", "feed0_data[126]", "feed0_data[127]", "feed1_data[7]", "feed1_data[120]", "feed1_data[121]", "feed1_data[122]", "feed1_data[123]", "feed1_data[124]", "feed1_data[125]", "feed1_data[126]", "feed1_data[127]", "feed2_data[7]", "feed2_data[120]", "feed2_data[121]", "feed2_data[122]", "feed2_data[123]", "feed2_data[124]", "feed2_data[125]", "feed2_data[126]", "feed2_data[127]", "feed3_data[7]", "feed3_data[120]", "feed3_data[121]", "feed3_data[122]", "feed3_data[123]", "feed3_data[124]", "feed3_data[125]", "feed3_data[126]", "feed3_data[127]"]
reason = "reserved fields of the feed event word (bits 7 and 127:120), driven 0 and ignored"

[[allow]]
what = "unread_input"
names = ["own_data[51]", "own_data[52]", "own_data[53]", "own_data[54]", "own_data[55]", "own_data[56]", "own_data[57]", "own_data[58]", "own_data[59]", "own_data[60]", "own_data[61]", "own_data[62]", "own_data[63]"]
reason = "reserved field of the own-order word (bits 63:51), driven 0 and ignored"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the two low address bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
to = ["u_power_seq.u_pwr_good_sync.meta_q"]
reason = "pwr_good comes from the board's supply monitor, with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_core.acknowledge"]
reason = "the APB request and its acknowledge form a four-phase handshake between clk_apb and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_addr", "u_apb_slave.request_wdata", "u_apb_slave.request_write"]
reason = "held in clk_apb from the request until its acknowledge returns, and read in clk_core after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.response_rdata", "u_apb_core.response_error"]
reason = "held in clk_core from the acknowledge until the next request, and read in clk_apb after the acknowledge's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asserted asynchronously and released through its two-stage synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
reason = "asserted asynchronously and released through its two-stage synchronizer in clk_apb"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are held while scan_en is 0 and reach only the scan inputs of flops and partitions"

# Power is taken over the workload's saturated window, with every venue and own slot live.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
