include = "signoff/pisanite_cva.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

# The layout folder can be pointed at a copy with -D layout=FOLDER.
[vars]
layout = "build/flow"

[files]
synth = "build/synth/pisanite_cva.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# PORT BUDGETS
# The interrupt is timed as the AXI4-Lite outputs it sits beside.
[[timing.port]]
name = ["irq"]
modes = ["func*"]
output_ns = [0.0, 0.818]

# Scan outputs carry nothing in functional use and get half a period.
[[timing.port]]
name = ["scan_out*"]
modes = ["func*"]
output_ns = [0.0, 0.455]

# Scan shift gives the tester half of its 10 ns period on every port.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each asynchronous reset is released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["scan_shift"]
reason = "test_mode hands both reset pins straight to the logic, around the synchronizers, for the tester"

# POWER
[power]
workload = "test=workload"
