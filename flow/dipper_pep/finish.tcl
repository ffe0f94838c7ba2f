source flow/dipper_pep/setup.tcl
source flow/dipper_pep/parasitics.tcl
open_stage $design 5_3_eco $signal_layers
use_lef_cut_resistance
set reports $::env(LEVEL_DIR)/reports
set dir $::env(LEVEL_DIR)

# the database is written before extraction, which drops the router's patches
global_connect
write_db $dir/6_final.odb
write_def $dir/6_final.def
write_verilog $dir/6_final.v

# the output loads of the constraints count only once the parasitics are read again
extract_routed $dir/6_final.spef
read_constraints_after_tree ""
read_spef $dir/6_final.spef

check_placement -verbose -report_file_name $reports/6_final.placement
check_constraints $reports/6_final.constraints
check_supplies $reports/6_final.supplies
write_flat_clock_arrivals $reports/6_final.flat_clocks $partition $partition_clocks
write_stage_reports 6_final $reports
write_stage_summary 6_final $reports/6_final.summary \
    [dict create antenna_violations [check_antennas -report_file $reports/6_final.antenna.rpt]] $partition

# the stage stands only with every limit met, on the slow corner's capacitance
read_spef [slow_capacitance_spef $dir/6_final.spef]
check_limits $reports/6_final.limits.rpt
