include = "signoff/como_rbf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/como_rbf.v"
def = "build/flow/final/como_rbf.def"
gds = "build/flow/final/como_rbf.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
