include = "signoff/strip_engine.limits.toml"
design = "build/eco/strip_engine/design.json"
patience = 2

# The frozen build, or another one by -D frozen=...
[vars]
frozen = "build/strip_engine"

[files]
synth = "build/eco/strip_engine/synth.v"
odb = "build/eco/strip_engine/final.odb"
gds = "build/eco/strip_engine/final.gds"

# FROZEN DESIGN
# The ECO keeps the partition's boundary, so that the top can take its new abstract, and only
# new and resized cells move. A cell that the ECO removes and a flop that it adds go under except.
# Without edits the ECO database is the frozen one byte for byte, and the check stops there,
# because sign-off does not compare a layout with itself.

[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed partition keeps its boundary, the placement of its cells and its clock tree"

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
