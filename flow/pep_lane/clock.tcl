source flow/pep_lane/setup.tcl
open_stage $design 3_place $signal_layers
set reports $::env(LEVEL_DIR)/reports

# the library's fanout limit of 8 binds the leaves too; where the outline asks for it, a leaf spans
# at most the given diameter, or it can reach across a memory and its wire detours round it
set cluster_options {}
if {[info exists ::env(CLOCK_CLUSTER_DIAMETER)]} {
    set cluster_options [list -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)]
}
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 {*}$cluster_options {*}$clock_tree_options

# The tree clocks the memories about 0.2 ns ahead of the registers, since they sit on short branches
# of their own. A buffer in front of each memory's clock pins moves it about 0.1 ns later, for the
# top's flat skew.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories [$inst getName] }
}
if {[llength $memories] != 3} { stage_fail "expected three memories: $memories" }
foreach memory $memories {
    insert_buffer -load_pins [get_pins -quiet [list $memory/A_CLK $memory/B_CLK]] -buffer_cell sg13g2_buf_2 \
        -buffer_name memory_clock_delay -net_name memory_clock_delay
}

# port budgets count from the mean arrival once the tree stands, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold into the memories needs a margin at the fast corner
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts.placement

estimate_parasitics -placement
check_constraints $reports/4_cts.constraints
check_supplies $reports/4_cts.supplies
report_clock_latency -digits 3 > $reports/4_cts.latency.rpt
report_clock_skew -digits 3 > $reports/4_cts.skew.rpt
write_clock_arrivals $reports/4_cts.clocks
write_stage_reports 4_cts $reports
write_stage_summary 4_cts $reports/4_cts.summary

close_stage 4_cts
