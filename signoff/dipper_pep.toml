include = "signoff/dipper_pep.limits.toml"
design = "designs/dipper_pep.json"

[files]
synth = "build/dipper_pep/1_synth.v"
def = "build/dipper_pep/6_final.def"
gds = "build/dipper_pep/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dipper_pep.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dipper_pep.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "pep_lane"
lef = "build/pep_lane/pep_lane.lef"
gds = "build/pep_lane/final.gds"
lib = { slow = "build/pep_lane/pep_lane_slow.lib", typical = "build/pep_lane/pep_lane_typ.lib", fast = "build/pep_lane/pep_lane_fast.lib" }

# the functional budgets hold in shift too
[[timing.port]]
name = ["lane*_data*", "lane*_frame"]
modes = ["shift"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["evt_ready"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["ring_din*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_dout*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# scan chains
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.request_toggle_q", "u_regs.u_bridge.acknowledge_toggle_q"]
reason = "request and acknowledge toggles of the ring to core handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.request_hold_q"]
reason = "request word held on the ring side until the core end has taken it on its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_snapshot.bank_q"]
reason = "snapshot bank held in the core clock and read by the ring node only after the acknowledge has come back"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n", "u_lane*.ring_rst_n"]
modes = ["func"]
reason = "raw resets into the partitions, which synchronize them in their own domains and are checked at their own level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, each into the reset synchronizers of every top domain that it clears"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# power from the workload's sustained window, where every clock runs at its nominal period
[power]
workload = "test=workload +ring_load_ns=50"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
