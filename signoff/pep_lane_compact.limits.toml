# compact outline: the block of release 3.0 on a smaller die; every clock, budget and goal
# as in the standard outline of the same grade but the die area
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

# compact outline: at least 20% below the standard die of 1,464.00 x 793.80 um (1,162,124 um2)
[[goal]]
figure = "die_area_um2"
max = 929699

# power of the workload's sustained window at the typical corner, the same for every release
[power]
workload = "test=workload +ring_load_ns=50"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
mode = "func"
corner = "typ_1p20V_25C"
