source flow/dipper_pep/setup.tcl
source flow/dipper_pep/parasitics.tcl
open_stage $design 5_2_route $signal_layers
set reports $::env(LEVEL_DIR)/reports
set dir $::env(LEVEL_DIR)
use_lef_cut_resistance

# Repair on extracted wires with the 12% more capacitance that sign-off reads at the slow corner,
# which cost the fitters' worst paths 0.2 ns. The setup margin covers the metal fill.
extract_routed $dir/5_3_eco.spef
read_constraints_after_tree ""
read_spef [slow_capacitance_spef $dir/5_3_eco.spef]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco.limits_before.rpt

remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 {*}$scan_enable_repair_options
repair_timing -setup -setup_margin 0.2

# the repair leaves alone gates such as sg13g2_a22oi_1, which have no stronger twin, even where
# they drive a long leg of the fitters
buffer_weak_drivers core_clk 20 0.04 sg13g2_buf_4
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $reports/5_3_eco.placement

fill_rows {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
detailed_route -output_drc $reports/5_3_eco.drc.rpt -verbose 1

# Hold buffers and the router's detours can take a few long nets past their limits again, which
# sign-off reads with 12% more capacitance. A limit repair can in turn speed up a hold path: a
# buffered output leaves its near loads on a sharper edge. So each round extracts the routed nets,
# repairs both and routes again. The first round runs whatever the extraction shows; further rounds
# run until the limits are met, hold keeps 0.05 ns at the fast corner, which covers the 0.02 ns that
# the metal fill costs the fitters' scan paths, and setup keeps 0.1 ns with the slow corner's
# capacitance. A limit repair on a routed net can leave a weak buffer on a long detour, so each round
# repairs setup too.
set hold_floor 0.05
set setup_floor 0.1
for {set round 1} {1} {incr round} {
    extract_routed $dir/5_3_eco_limits.spef
    set hold [sta::worst_slack -min]
    read_spef [slow_capacitance_spef $dir/5_3_eco_limits.spef]
    set setup [sta::worst_slack -max]
    set violators [limit_violators $reports/5_3_eco.limits_round$round.rpt]
    puts [format "eco round %d: %d limit violators, setup %.3f ns, hold %.3f ns" $round [llength $violators] $setup $hold]
    if {$round > 1 && ![llength $violators] && $hold >= $hold_floor && $setup >= $setup_floor} break
    if {$round == 5} {
        close_stage 5_3_eco
        stage_fail "after [expr {$round - 1}] rounds: [llength $violators] limit violators, setup $setup ns, hold $hold ns"
    }

    remove_fillers
    global_route -start_incremental
    buffer_far_loads $violators sg13g2_buf_8
    repair_design -slew_margin 30 -cap_margin 30 {*}$scan_enable_repair_options
    repair_timing -setup -setup_margin 0.2
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental
    fill_rows {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    detailed_route -output_drc $reports/5_3_eco.drc.rpt -verbose 1
}

close_stage 5_3_eco
set die [[ord::get_db_block] getDieArea]
check_routing_notched $reports/5_3_eco.drc.rpt $reports/5_3_eco.antenna.rpt \
    [expr {[microns [$die xMax]] / 2}] [expr {[microns [$die yMax]] / 2}]
