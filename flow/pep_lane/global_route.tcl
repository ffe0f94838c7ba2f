source flow/pep_lane/setup.tcl
open_stage $design 4_cts $signal_layers
read_constraints_after_tree -placement
set reports $::env(LEVEL_DIR)/reports

# a buffer at each switching port, and a diode on each input net
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
protect_input_ports sg13g2_antennanp
detailed_placement
global_connect

# crowding Metal2 slows the detailed router most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

repair_antennas sg13g2_antennanp -ratio_margin 30

# timing on the routes, repaired in one incremental session
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design {*}$scan_enable_repair_options
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $reports/5_1_grt.placement

estimate_parasitics -global_routing
check_antennas -report_file $reports/5_1_grt.antenna.rpt
check_supplies $reports/5_1_grt.supplies
write_clock_arrivals $reports/5_1_grt.clocks
write_stage_reports 5_1_grt $reports
write_stage_summary 5_1_grt $reports/5_1_grt.summary

close_stage 5_1_grt
