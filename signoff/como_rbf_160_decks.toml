# the layout of the main configuration with the kit's extra and density rules, which take over an hour on one core
include = "signoff/como_rbf_160.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/como_rbf.v"
def = "$flow/final/como_rbf.def"
gds = "$flow/final/como_rbf.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
extra_rules = true
density = true
