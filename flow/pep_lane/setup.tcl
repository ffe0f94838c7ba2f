foreach part {kit checks stage floorplan scan reports route} { source flow/lib/$part.tcl }

set design pep_lane
set signal_layers Metal2-Metal5
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

# macro roles by instance name
set pixel_state_pattern *pixel_*
set window_pattern *window*

# scan chains: index and clock; the constraints use the name scan_chains
set chain_clocks {{0 core_clk} {1 core_clk} {2 lane_clk} {3 ring_clk}}
set sync_first_stage *stage1_q*

# the views of the partition are written with one corner loaded at a time
if {[info exists ::env(CORNER)]} {
    read_kit $sram {} $::env(CORNER)
} else {
    read_kit $sram
}
