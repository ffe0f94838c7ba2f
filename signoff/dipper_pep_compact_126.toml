# compact outline at 126.5 MHz: the compact layout, timed with the core clock at 7.905 ns
include = "signoff/dipper_pep_compact_126.limits.toml"
design = "designs/dipper_pep_126.json"

[files]
synth = "build/compact/dipper_pep/1_synth.v"
def = "build/compact/dipper_pep/6_final.def"
gds = "build/compact/dipper_pep/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dipper_pep.func.sdc"]
vars = { CORE_PERIOD_NS = "7.905" }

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
lef = "build/compact/pep_lane/pep_lane.lef"
gds = "build/compact/pep_lane/final.gds"
lib = { slow = "build/compact/pep_lane/pep_lane_slow.lib", typical = "build/compact/pep_lane/pep_lane_typ.lib", fast = "build/compact/pep_lane/pep_lane_fast.lib" }
# the partition run of this grade, for the hierarchy check and the partition power
report = "build/signoff/pep_lane_compact_126/report.json"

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

# the workload, its window, mode and corner stand in the limits
[power]
# The chip grid joins at the TopMetal2 strap ends on the outline, so the grid is fed there and not
# along whole straps. The points are written by python3 scripts/power_sources.py --def
# build/compact/dipper_pep/6_final.def.
sources.VDD = [
    ["TopMetal2", 20.16, 78.9], ["TopMetal2", 2917.44, 78.9], ["TopMetal2", 20.16, 138.9], ["TopMetal2", 2917.44, 138.9],
    ["TopMetal2", 20.16, 198.9], ["TopMetal2", 2917.44, 198.9], ["TopMetal2", 20.16, 258.9], ["TopMetal2", 2917.44, 258.9],
    ["TopMetal2", 20.16, 318.9], ["TopMetal2", 2917.44, 318.9], ["TopMetal2", 20.16, 378.9], ["TopMetal2", 2917.44, 378.9],
    ["TopMetal2", 20.16, 438.9], ["TopMetal2", 2917.44, 438.9], ["TopMetal2", 20.16, 498.9], ["TopMetal2", 2917.44, 498.9],
    ["TopMetal2", 20.16, 558.9], ["TopMetal2", 2917.44, 558.9], ["TopMetal2", 20.16, 618.9], ["TopMetal2", 2917.44, 618.9],
    ["TopMetal2", 20.16, 678.9], ["TopMetal2", 2917.44, 678.9], ["TopMetal2", 20.16, 738.9], ["TopMetal2", 2917.44, 738.9],
    ["TopMetal2", 20.16, 798.9], ["TopMetal2", 2917.44, 798.9], ["TopMetal2", 20.16, 858.9], ["TopMetal2", 2917.44, 858.9],
    ["TopMetal2", 20.16, 918.9], ["TopMetal2", 2917.44, 918.9], ["TopMetal2", 20.16, 978.9], ["TopMetal2", 2917.44, 978.9],
    ["TopMetal2", 20.16, 1038.9], ["TopMetal2", 2917.44, 1038.9], ["TopMetal2", 20.16, 1098.9], ["TopMetal2", 2917.44, 1098.9],
    ["TopMetal2", 20.16, 1158.9], ["TopMetal2", 2917.44, 1158.9], ["TopMetal2", 20.16, 1218.9], ["TopMetal2", 2917.44, 1218.9],
    ["TopMetal2", 20.16, 1278.9], ["TopMetal2", 2917.44, 1278.9], ["TopMetal2", 20.16, 1338.9], ["TopMetal2", 2917.44, 1338.9],
    ["TopMetal2", 20.16, 1398.9], ["TopMetal2", 2917.44, 1398.9], ["TopMetal2", 20.16, 1458.9], ["TopMetal2", 2917.44, 1458.9],
    ["TopMetal2", 20.16, 1518.9], ["TopMetal2", 1466.8, 1518.9], ["TopMetal2", 20.16, 1578.9], ["TopMetal2", 1466.8, 1578.9],
    ["TopMetal2", 20.16, 1638.9], ["TopMetal2", 1466.8, 1638.9], ["TopMetal2", 20.16, 1698.9], ["TopMetal2", 1466.8, 1698.9],
    ["TopMetal2", 20.16, 1758.9], ["TopMetal2", 1466.8, 1758.9], ["TopMetal2", 20.16, 1818.9], ["TopMetal2", 1466.8, 1818.9],
    ["TopMetal2", 20.16, 1878.9], ["TopMetal2", 1466.8, 1878.9], ["TopMetal2", 20.16, 1938.9], ["TopMetal2", 1466.8, 1938.9],
    ["TopMetal2", 20.16, 1998.9], ["TopMetal2", 1466.8, 1998.9], ["TopMetal2", 20.16, 2058.9], ["TopMetal2", 1466.8, 2058.9],
    ["TopMetal2", 20.16, 2118.9], ["TopMetal2", 1466.8, 2118.9], ["TopMetal2", 20.16, 2178.9], ["TopMetal2", 1466.8, 2178.9],
    ["TopMetal2", 20.16, 2238.9], ["TopMetal2", 1466.8, 2238.9], ["TopMetal2", 20.16, 2298.9], ["TopMetal2", 1466.8, 2298.9],
    ["TopMetal2", 20.16, 2358.9], ["TopMetal2", 1466.8, 2358.9], ["TopMetal2", 20.16, 2418.9], ["TopMetal2", 1466.8, 2418.9],
    ["TopMetal2", 20.16, 2478.9], ["TopMetal2", 1466.8, 2478.9], ["TopMetal2", 20.16, 2538.9], ["TopMetal2", 1466.8, 2538.9],
    ["TopMetal2", 20.16, 2598.9], ["TopMetal2", 1466.8, 2598.9], ["TopMetal2", 20.16, 2658.9], ["TopMetal2", 1466.8, 2658.9],
    ["TopMetal2", 20.16, 2718.9], ["TopMetal2", 1466.8, 2718.9], ["TopMetal2", 20.16, 2778.9], ["TopMetal2", 1466.8, 2778.9],
    ["TopMetal2", 20.16, 2838.9], ["TopMetal2", 1466.8, 2838.9], ["TopMetal2", 20.16, 2898.9], ["TopMetal2", 1466.8, 2898.9],
]
sources.VSS = [
    ["TopMetal2", 20.16, 48.9], ["TopMetal2", 2917.44, 48.9], ["TopMetal2", 20.16, 108.9], ["TopMetal2", 2917.44, 108.9],
    ["TopMetal2", 20.16, 168.9], ["TopMetal2", 2917.44, 168.9], ["TopMetal2", 20.16, 228.9], ["TopMetal2", 2917.44, 228.9],
    ["TopMetal2", 20.16, 288.9], ["TopMetal2", 2917.44, 288.9], ["TopMetal2", 20.16, 348.9], ["TopMetal2", 2917.44, 348.9],
    ["TopMetal2", 20.16, 408.9], ["TopMetal2", 2917.44, 408.9], ["TopMetal2", 20.16, 468.9], ["TopMetal2", 2917.44, 468.9],
    ["TopMetal2", 20.16, 528.9], ["TopMetal2", 2917.44, 528.9], ["TopMetal2", 20.16, 588.9], ["TopMetal2", 2917.44, 588.9],
    ["TopMetal2", 20.16, 648.9], ["TopMetal2", 2917.44, 648.9], ["TopMetal2", 20.16, 708.9], ["TopMetal2", 2917.44, 708.9],
    ["TopMetal2", 20.16, 768.9], ["TopMetal2", 2917.44, 768.9], ["TopMetal2", 20.16, 828.9], ["TopMetal2", 2917.44, 828.9],
    ["TopMetal2", 20.16, 888.9], ["TopMetal2", 2917.44, 888.9], ["TopMetal2", 20.16, 948.9], ["TopMetal2", 2917.44, 948.9],
    ["TopMetal2", 20.16, 1008.9], ["TopMetal2", 2917.44, 1008.9], ["TopMetal2", 20.16, 1068.9], ["TopMetal2", 2917.44, 1068.9],
    ["TopMetal2", 20.16, 1128.9], ["TopMetal2", 2917.44, 1128.9], ["TopMetal2", 20.16, 1188.9], ["TopMetal2", 2917.44, 1188.9],
    ["TopMetal2", 20.16, 1248.9], ["TopMetal2", 2917.44, 1248.9], ["TopMetal2", 20.16, 1308.9], ["TopMetal2", 2917.44, 1308.9],
    ["TopMetal2", 20.16, 1368.9], ["TopMetal2", 2917.44, 1368.9], ["TopMetal2", 20.16, 1428.9], ["TopMetal2", 2917.44, 1428.9],
    ["TopMetal2", 20.16, 1488.9], ["TopMetal2", 1466.8, 1488.9], ["TopMetal2", 20.16, 1548.9], ["TopMetal2", 1466.8, 1548.9],
    ["TopMetal2", 20.16, 1608.9], ["TopMetal2", 1466.8, 1608.9], ["TopMetal2", 20.16, 1668.9], ["TopMetal2", 1466.8, 1668.9],
    ["TopMetal2", 20.16, 1728.9], ["TopMetal2", 1466.8, 1728.9], ["TopMetal2", 20.16, 1788.9], ["TopMetal2", 1466.8, 1788.9],
    ["TopMetal2", 20.16, 1848.9], ["TopMetal2", 1466.8, 1848.9], ["TopMetal2", 20.16, 1908.9], ["TopMetal2", 1466.8, 1908.9],
    ["TopMetal2", 20.16, 1968.9], ["TopMetal2", 1466.8, 1968.9], ["TopMetal2", 20.16, 2028.9], ["TopMetal2", 1466.8, 2028.9],
    ["TopMetal2", 20.16, 2088.9], ["TopMetal2", 1466.8, 2088.9], ["TopMetal2", 20.16, 2148.9], ["TopMetal2", 1466.8, 2148.9],
    ["TopMetal2", 20.16, 2208.9], ["TopMetal2", 1466.8, 2208.9], ["TopMetal2", 20.16, 2268.9], ["TopMetal2", 1466.8, 2268.9],
    ["TopMetal2", 20.16, 2328.9], ["TopMetal2", 1466.8, 2328.9], ["TopMetal2", 20.16, 2388.9], ["TopMetal2", 1466.8, 2388.9],
    ["TopMetal2", 20.16, 2448.9], ["TopMetal2", 1466.8, 2448.9], ["TopMetal2", 20.16, 2508.9], ["TopMetal2", 1466.8, 2508.9],
    ["TopMetal2", 20.16, 2568.9], ["TopMetal2", 1466.8, 2568.9], ["TopMetal2", 20.16, 2628.9], ["TopMetal2", 1466.8, 2628.9],
    ["TopMetal2", 20.16, 2688.9], ["TopMetal2", 1466.8, 2688.9], ["TopMetal2", 20.16, 2748.9], ["TopMetal2", 1466.8, 2748.9],
    ["TopMetal2", 20.16, 2808.9], ["TopMetal2", 1466.8, 2808.9], ["TopMetal2", 20.16, 2868.9], ["TopMetal2", 1466.8, 2868.9],
    ["TopMetal2", 20.16, 2928.9], ["TopMetal2", 1466.8, 2928.9],
]
