source flow/dipper_pep/setup.tcl
open_stage $design 3_place $signal_layers
set reports $::env(LEVEL_DIR)/reports

# the partitions' clock pins count with the latency of their own trees, which their views give;
# a leaf spans at most 100 um, or it can reach across a memory and its wire detours round it
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 100 {*}$clock_tree_options

# a lane clock runs straight from its port to its partition's pin beside it, while the
# nearest rows for a buffer lie a millimetre or more away
set lane_clock_buffers {}
foreach lane {0 1 2 3} {
    foreach iterm [[[ord::get_db_block] findNet lane${lane}_clk] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $partition} { lappend lane_clock_buffers [$inst getName] }
    }
}
if {[llength $lane_clock_buffers] != 4} { stage_fail "expected one tree buffer on each lane clock: $lane_clock_buffers" }
remove_buffers {*}$lane_clock_buffers

# The partitions' registers land about 0.1 ns ahead of the top's, and their memories 0.3 ns ahead.
# A strong buffer in front of each partition's clock pin moves the whole partition about 0.1 ns later.
foreach lane {0 1 2 3} {
    insert_buffer -load_pins [get_pins u_lane${lane}/core_clk] -buffer_cell sg13g2_buf_8 \
        -buffer_name partition_clock_delay -net_name partition_clock_delay
}

read_constraints_after_tree -placement

# The tree can land one partition's pin 0.1 ns or more ahead of the others, which flat timing reads as
# skew. Such a pin gets further buffers in front until it is within 0.05 ns of the latest.
proc partition_pin_arrival {lane} {
    return [clock_arrival_at [get_pins u_lane${lane}/core_clk] slow core_clk]
}
set latest [tcl::mathfunc::max {*}[lmap lane {0 1 2 3} { partition_pin_arrival $lane }]]
foreach lane {0 1 2 3} {
    for {set stage 1} {$stage <= 3 && $latest - [partition_pin_arrival $lane] > 0.05} {incr stage} {
        insert_buffer -load_pins [get_pins u_lane${lane}/core_clk] -buffer_cell sg13g2_buf_8 \
            -buffer_name partition_clock_delay -net_name partition_clock_delay
        estimate_parasitics -placement
    }
    puts [format "u_lane%d core_clk pin at %.3f ns, latest %.3f ns" $lane [partition_pin_arrival $lane] $latest]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_flat_clock_arrivals $reports/4_cts.tree_clocks $partition $partition_clocks

# hold into the memories needs a margin at the fast corner
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts.placement

estimate_parasitics -placement
check_constraints $reports/4_cts.constraints
check_supplies $reports/4_cts.supplies
report_clock_latency -include_internal_latency -digits 3 > $reports/4_cts.latency.rpt
report_clock_skew -include_internal_latency -digits 3 > $reports/4_cts.skew.rpt
write_flat_clock_arrivals $reports/4_cts.flat_clocks $partition $partition_clocks
write_stage_reports 4_cts $reports
write_stage_summary 4_cts $reports/4_cts.summary {} $partition

close_stage 4_cts
