# Top-level sign-off configuration
include = "signoff/gemv_top.limits.toml"
design = "designs/gemv_top.json"
patience = 4

# Clocks of a fixed phase: aclk is clk divided by two in the SoC clock controller
related_clocks = [["clk", "aclk"]]

# Flow results and partition views; a copy of a run elsewhere can be judged with -D results=... -D views=...
[vars]
results = "build/gemv_top/results/asap7/gemv_top/base"
views = "build/gemv_top/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemv_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemv_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_top_shift.sdc"]

# Memories and the hardened partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "gemv_part"
lef = "$views/gemv_part.lef"
gds = "build/gemv_part/results/asap7/gemv_part/base/6_final.gds"
lib = { slow = "$views/gemv_part_slow.lib", typical = "$views/gemv_part_typical.lib", fast = "$views/gemv_part_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each sampled only by its own two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, by the flow's own scripts"

[power]
mode = "func"
