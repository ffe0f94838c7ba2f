source flow/dipper_pep/setup.tcl
open_stage $design 2_floorplan $signal_layers
set reports $::env(LEVEL_DIR)/reports
set density 0.55

set memories [concat [find_macros $coefficient_sram $coefficient_pattern 6] \
    [find_macros $template_sram $template_pattern 1] [find_macros $event_sram $event_pattern 1]]
place_read_registers $memories
place_port_registers {evt_data* evt_valid}

# a first placement gives the flops their places for stitching
global_placement -density $density
stitch_scan_chains $chain_clocks scan_in scan_out 30.0 $sync_first_stage sg13g2_buf_2 $reports/3_place.chains
global_connect

# the placement proper, timed; scan enable gets its own buffer tree from the repair
global_placement -timing_driven -density $density -skip_initial_place
build_reset_tree u_core_reset.stage2_q* sg13g2_buf_8 sg13g2_buf_16 8 core_reset_tree
estimate_parasitics -placement
repair_design {*}$scan_enable_repair_options
repair_timing -setup

# spare gates and flops over the control logic
source flow/lib/spares.tcl
place_spare_groups $design
detailed_placement

# legalizing moves cells off their repaired places, so one more round follows
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $reports/3_place.placement
release_pinned_registers

estimate_parasitics -placement
check_constraints $reports/3_place.constraints
check_macros [dict create $coefficient_sram south $template_sram south $event_sram south] $reports/3_place.macros
check_supplies $reports/3_place.supplies
write_stage_reports 3_place $reports
write_stage_summary 3_place $reports/3_place.summary {} $partition

close_stage 3_place
write_verilog $::env(LEVEL_DIR)/3_place.v
