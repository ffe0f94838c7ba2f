foreach part {kit checks stage floorplan scan reports route} { source flow/lib/$part.tcl }

set design dipper_pep
set signal_layers Metal2-TopMetal1
set coefficient_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set template_sram RM_IHPSG13_1P_64x64_c2_bm_bist
set event_sram RM_IHPSG13_1P_256x64_c2_bm_bist
set srams [list $coefficient_sram $template_sram $event_sram]
set partition pep_lane

# macro roles by instance name
set coefficient_pattern *coef*
set template_pattern *template*
set event_pattern *event*

# the top's own chains; chains 0 to 15 belong to the partitions and are joined in the RTL
set chain_clocks {{16 core_clk} {17 core_clk} {18 core_clk} {19 core_clk} {20 core_clk} {21 ring_clk}}
set sync_first_stage *stage1_q*

# repair may spend more area on slack, since the top has room to spare
set priced_repair 1

set block_views [list $::env(BLOCK_VIEWS)]
read_kit $srams $block_views

# clock arrivals inside the partition, from its own routed run
set partition_clocks [file join [file dirname [lindex $block_views 0 1]] reports 6_final.clocks]
