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

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's FIFO macro, which the testbench needs around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
