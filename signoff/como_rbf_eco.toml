# release 1.2.1: the saturation flag as a metal-only change of release 1.2. This level runs in the change's
# patched copy (make eco-signoff), whose design.json, RTL and bench hold the change; the rest of the
# configuration, with the same limits file, is release 1.2's
include = "signoff/como_rbf.toml"

[vars]
# release 1.2's routed layout, built by the main tree's flow, as seen from the copy
base = "../../flow"

# the cells, their places and the fill cells (the base layers), the ports, pins, pin order and outline stay,
# and so do TopVia2 and TopMetal2, which the check compares wire by wire: the check reads layers as those
# that must not change, and the change may rewire Metal1 to TopMetal1
[frozen]
start = "$base/final/como_rbf.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "release 1.2.1 changes only the metal and via layers from Metal1 to TopMetal1 of release 1.2"

# no cell is added, removed, resized or moved: the change only rewires spare cells
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the patch's 18 new nets, the 15 cut nets of release 1.2 that gain a load, the register input it moves, and
# the tie nets whose spare pins it frees (15 in run 016, which rerouted 49 in all); the rest is margin
[[goal]]
figure = "nets_rerouted"
max = 60
