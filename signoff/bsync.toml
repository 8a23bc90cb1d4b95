include = "signoff/bsync.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/bsync.v"
def = "build/flow/final/bsync.def"
gds = "build/flow/final/bsync.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
workload = "test=workload"
