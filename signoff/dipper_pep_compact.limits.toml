# compact outline: the block of release 3.0 on a smaller die; every clock, budget and goal
# as in the standard outline of the same grade but the die area and the power
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 5.0

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# clocks, scan shift: every clock pin at 25 MHz from the tester
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

# lanes: source-synchronous, SDR on the forwarded clock's rising edge
[[timing.port]]
name = ["lane*_data*", "lane*_frame"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# event stream to the host-link block
[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["evt_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]

# control ring
[[timing.port]]
name = ["ring_din*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_dout*"]
modes = ["func"]
output_ns = [0.0, 20.0]

# drive and load at every pin, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_rate_cps"
min = 2000

[[goal]]
figure = "bench_pulses_dropped"
max = 0

[[goal]]
figure = "bench_words_lost"
max = 0

[[goal]]
figure = "bench_fit_cycles"
max = 16

[[goal]]
figure = "bench_pair_cycles"
max = 32

# compact outline: bounding box at least 15% below the standard 3,936.00 x 2,630.88 um
# (10,355,144 um2), the northeast quarter notched out as there; the partitions shrink by 20%,
# the fixed macros and the stack in the southeast corner less
[[goal]]
figure = "die_area_um2"
max = 8801872

# power of the workload's sustained window at the typical corner, the same for every release
[power]
workload = "test=workload +ring_load_ns=50"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
mode = "func"
corner = "typ_1p20V_25C"

# no more than 1% over the standard outline of release 3.0 (94.433 mW), partitions included
[[goal]]
figure = "power_mw"
max = 95.4
