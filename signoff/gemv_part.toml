# Partition sign-off configuration
include = "signoff/gemv_part.limits.toml"
design = "designs/gemv_part.json"

[vars]
power_mode = "func"
power_run = "test=workload,seed=1"

[files]
synth = "build/gemv_part/results/asap7/gemv_part/base/1_2_yosys.v"
odb = "build/gemv_part/results/asap7/gemv_part/base/6_final.odb"
gds = "build/gemv_part/results/asap7/gemv_part/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemv_part_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_part_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_part_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Unread pins
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the interface gives the partition a test_mode pin, but the top selects scan_clk and holds the partition's rst_n in test mode itself, so no partition logic reads it"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, by the flow's own scripts"

# Partition port budgets: the top's spine registers sit beside every pin.
# The data inputs arrive at least 14 ps after the mean register clock at FF
# in the top, so their earliest arrival is taken as 10 ps. The test inputs
# keep 0 ps in the SDC, as in shift.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.010, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Power and drop in func by default. The mbist variant takes the BIST run's activity:
# -D power_mode=mbist -D power_run=test=bist,seed=6 --only power,ir
[power]
mode = "$power_mode"
workload = "$power_run"
