# Como-RBF D4K, the 4,096-sample derivative: release 2.0's limits at 160 MHz with eight 512x32 macros. The
# port budgets keep their figures in ns. The die is the 2:1 outline at 53% starting utilization from the
# derivative's own synthesis, expected near 3.36 mm2, and held here at most 3.45 mm2.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["memtest_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_rf_sample"
max = 8.0

[[goal]]
figure = "die_area_um2"
max = 3450000.0
