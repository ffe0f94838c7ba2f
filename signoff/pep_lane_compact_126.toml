# compact outline at 126.5 MHz: the compact layout, timed with the core clock at 7.905 ns
include = "signoff/pep_lane_compact_126.limits.toml"
design = "designs/pep_lane_126.json"

[files]
synth = "build/compact/pep_lane/1_synth.v"
def = "build/compact/pep_lane/6_final.def"
gds = "build/compact/pep_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pep_lane.func.sdc"]
vars = { CORE_PERIOD_NS = "7.905" }

[[mode]]
name = "shift"
sdc = ["constraints/pep_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# port budgets of the partition, derived in its constraints
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["lane_data*", "lane_frame"]
input_ns = [1.0, 4.5]
against = "pin"

# the partition keeps 2.445 ns of each leg in both grades, and the top the rest
[[timing.port]]
name = ["dsk_*", "win_*", "slot_*"]
modes = ["func"]
input_ns = [0.0, 5.21]
output_ns = [0.0, 5.21]

[[timing.port]]
name = ["dsk_*", "win_*", "slot_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["ring_din*"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_dout*"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.write_gray_q", "u_buffer.read_gray_q"]
reason = "Gray-coded write and read pointers of the elastic buffer, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.overflow_gray_q"]
reason = "the overflow count is kept in Gray code on the lane side and synchronized into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_bridge.request_toggle_q", "u_registers.u_bridge.acknowledge_toggle_q"]
reason = "request and acknowledge toggles of the ring to core handshake"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.g_entry*.value_q"]
reason = "elastic-buffer words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_bridge.request_hold_q"]
reason = "request word held on the ring side until the core end has taken it on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_snapshot.bank_q"]
reason = "snapshot bank held in the core clock and read by the ring node only after the acknowledge has come back"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, each into the reset synchronizers of every domain that it clears"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# the workload, its window, mode and corner stand in the limits
[power]
