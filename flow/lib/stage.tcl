# tool options beyond OpenROAD's, empty unless the tool's hook file sets them
set scan_enable_repair_options {}
set clock_tree_options {}
set repair_cost_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

proc open_stage {design previous signal_layers} {
    set dir $::env(LEVEL_DIR)
    if {$previous eq ""} {
        read_verilog $dir/1_synth.v
        link_design $design
    } else {
        read_db $dir/$previous.odb
    }
    read_constraints $::env(SDC_FILE)
    read_parasitics_setup
    if {[info exists ::priced_repair] && $::priced_repair && [llength $::repair_cost_options]} {
        set_opt_config {*}$::repair_cost_options
    }
    if {$previous ne ""} { set_routing_layers -signal $signal_layers }
    file mkdir $dir/reports
}

proc close_stage {stage} {
    set dir $::env(LEVEL_DIR)
    write_db $dir/$stage.odb
    write_def $dir/$stage.def
}

proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
