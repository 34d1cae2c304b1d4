include = "signoff/tsf_top.limits.toml"
design = "build/eco/tsf_top/design.json"
patience = 4

# The partition's ECO views, and the frozen build of the top, or another one by -D frozen=...
[vars]
abstract = "build/eco/strip_engine/abstract"
frozen = "build/tsf_top"

[files]
synth = "build/eco/tsf_top/synth.v"
odb = "build/eco/tsf_top/final.odb"
gds = "build/eco/tsf_top/final.gds"

# FROZEN DESIGN
# The ECO keeps the top's ports and outline and the places of its partitions and macros, and
# only new and resized cells move. A cell that the ECO removes and a flop that it adds go under except.
# Without edits the ECO database is the frozen one byte for byte, and the check stops there,
# because sign-off does not compare a layout with itself.

[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed top keeps its boundary, the placement of its cells and its clock tree"

# MODES

[[mode]]
name = "func"
sdc = ["sdc/tsf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tsf_top.shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The levels check and the engines' power read the partition's own ECO run.
[[macro]]
name = "strip_engine"
lef = "$abstract/strip_engine.lef"
gds = "build/eco/strip_engine/final.gds"
report = "build/signoff/strip_engine_eco/report.json"
lib = { slow = "$abstract/strip_engine_slow.lib", fast = "$abstract/strip_engine_fast.lib", typical = "$abstract/strip_engine_typ.lib" }

# SCAN
# The top's own chains are stitched after global placement and the engines' chains run
# port to port through the partitions. Function mode holds scan_en low, so equivalence
# compares the netlist without them.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func"]
reason = "each reset is released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizers released while the chains shift"

# Synthesis names the write pointer's register after the synchronizer input, and merges
# the top bit of the release pointer's Gray code with its binary count.
[[crossing]]
scheme = "synchroniser"
from = ["u_cand_fifo.u_write_sync.d", "u_cand_fifo.release_gray", "u_cand_fifo.release_bin[9]"]
stages = 3
reason = "Gray-coded FIFO pointers, one bit changing per write or release"

[[crossing]]
scheme = "synchroniser"
from = ["u_cand_fifo.u_core_alive_sync.d", "u_cand_fifo.u_host_alive_sync.d"]
stages = 2
reason = "alive flags, levels that rise once after each reset"

[[crossing]]
scheme = "synchroniser"
from = ["portb_request", "portb_ack_pass", "portb_ack_fail"]
stages = 2
reason = "port-B BIST request and acknowledge, levels held until the other side answers"

# POWER
# Activity is counted over the peak window that the workload run prints, while all four
# engines vote the densest tile and its records stream out. The whole run would also average
# in the tile loads. Each engine counts with the power of the partition's own run under
# build/signoff, so that run must use the same window. Each rail is fed at the six TopMetal2
# taps of the pdn stage.

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["TopMetal2", 1139.52, 21.78], ["TopMetal2", 2279.04, 21.78], ["TopMetal2", 3418.56, 21.78],
               ["TopMetal2", 1139.52, 2135.08], ["TopMetal2", 2279.04, 2135.08], ["TopMetal2", 3418.56, 2135.08]]
sources.VSS = [["TopMetal2", 1139.52, 45.78], ["TopMetal2", 2279.04, 45.78], ["TopMetal2", 3418.56, 45.78],
               ["TopMetal2", 1139.52, 2159.08], ["TopMetal2", 2279.04, 2159.08], ["TopMetal2", 3418.56, 2159.08]]
