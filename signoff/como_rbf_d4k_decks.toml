# the derivative's layout with the kit's extra and density rules, which take over an hour on one core
include = "signoff/como_rbf_d4k.limits.toml"
design = "design_d4k.json"

[vars]
flow = "build/flow_d4k"

[files]
synth = "$flow/synth/como_rbf_d4k.v"
def = "$flow/final/como_rbf_d4k.def"
gds = "$flow/final/como_rbf_d4k.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[decks]
extra_rules = true
density = true
