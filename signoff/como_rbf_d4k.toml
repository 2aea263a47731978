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

# the kit's own cell Liberty, which synthesis and the layout use too, in place of the flow platform's older copy
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/func_d4k.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

# the project's own cases beside the bench runs, on the derivative with its own expected outputs: a LINE taken
# in t0 - 1 that enables new banks, and holds past the longest delay, a long line and tables cleared by reset
[[extra_bench]]
top = "como_rbf_tb"
files = ["tb/como_rbf_tb.sv"]
defines = { COMO_RBF_TOP = "como_rbf_d4k", COMO_RBF_DEPTH = 4096 }
plusargs = ["+test=mask_replace", "+test=reset_tables_long", "+test=delay_midrange"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the eight chains are stitched by placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizer, so in the test modes the tester drives every reset pin from rst_n"

# the kit's extra rules run on one core for over an hour at this size; a release leaves them out
# above 10,000 cells too
[decks]
extra_rules = false
