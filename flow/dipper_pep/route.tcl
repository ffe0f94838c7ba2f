source flow/dipper_pep/setup.tcl
open_stage $design 5_1_grt $signal_layers
read_constraints_after_tree -global_routing
set reports $::env(LEVEL_DIR)/reports

# fill cells alone: the decaps break the kit's Metal1 rule M1.b
fill_rows {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose -report_file_name $reports/5_2_route.placement

detailed_route -output_drc $reports/5_2_route.drc.rpt -verbose 1

close_stage 5_2_route
set die [[ord::get_db_block] getDieArea]
check_routing_notched $reports/5_2_route.drc.rpt $reports/5_2_route.antenna.rpt \
    [expr {[microns [$die xMax]] / 2}] [expr {[microns [$die yMax]] / 2}]
