include = "signoff/tsf_top.limits.toml"
design = "design.json"
patience = 4

# The partition's views: the routed ones, or the placed ones by -D abstract=... in early runs
[vars]
abstract = "build/strip_engine/abstract"

[files]
synth = "build/tsf_top/synth.v"
odb = "build/tsf_top/final.odb"
gds = "build/tsf_top/final.gds"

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

[[macro]]
name = "strip_engine"
lef = "$abstract/strip_engine.lef"
gds = "build/strip_engine/final.gds"
lib = { slow = "$abstract/strip_engine_slow.lib", fast = "$abstract/strip_engine_fast.lib", typical = "$abstract/strip_engine_typ.lib" }
