include = "signoff/strip_engine.limits.toml"
design = "designs/strip_engine.json"
patience = 2

[files]
synth = "build/strip_engine/synth.v"
odb = "build/strip_engine/final.odb"
gds = "build/strip_engine/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["sdc/strip_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/strip_engine.shift.sdc"]

# SCAN
# The chains are stitched after placement. Function mode holds scan_en low, so equivalence
# compares the netlist without them.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is released through the partition's own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode holds the reset_sync output released while the chains shift"

# POWER
# The testbench runs the partition inside the top, so its power is that of u_strip0 in the
# workload, over the same peak window as the top.

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# PORT BUDGETS
# Every partition port is registered on both sides of the boundary, with the
# top's register placed next to the partition edge, so half of the period is
# given to the outside in function and 40% of the scan period in shift.

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's FIFO macro, which the testbench needs around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
