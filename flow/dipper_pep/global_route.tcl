source flow/dipper_pep/setup.tcl
open_stage $design 4_cts $signal_layers
read_constraints_after_tree -placement
set reports $::env(LEVEL_DIR)/reports

# a buffer at each switching port, and diodes where the partitions hide their gates
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
protect_block_pins sg13g2_antennanp $partition 30.0
detailed_placement
global_connect

# low adjustments, since the passage beside u_lane2 needs every track; the partition's higher
# ones overflowed it
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

repair_antennas sg13g2_antennanp -ratio_margin 30

# timing on the routes, repaired in one incremental session; the fitters' long legs come out
# about 0.6 ns slower once routed and extracted than the global routes predict, so setup is
# repaired with that much margin
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design {*}$scan_enable_repair_options
repair_timing -setup -setup_margin 0.6
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $reports/5_1_grt.placement

estimate_parasitics -global_routing
check_antennas -report_file $reports/5_1_grt.antenna.rpt
check_supplies $reports/5_1_grt.supplies
write_flat_clock_arrivals $reports/5_1_grt.flat_clocks $partition $partition_clocks
write_stage_reports 5_1_grt $reports
write_stage_summary 5_1_grt $reports/5_1_grt.summary {} $partition

close_stage 5_1_grt
