source flow/pep_lane/setup.tcl
set dir $::env(LEVEL_DIR)
set corner $::env(CORNER)
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place"}]

# the port's driving cell would be counted into every arc of the view
set sdc_in [open $::env(SDC_FILE) r]
set sdc_out [open $dir/abstract.$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out

read_db $dir/$source_stage.odb
read_parasitics_setup
if {$source_stage eq "3_place"} {
    read_constraints $dir/abstract.$corner.sdc
    estimate_parasitics -placement
} else {
    # a routed partition gives its own tree's latency to the top
    set ::env(SDC_FILE) $dir/abstract.$corner.sdc
    extract_routed $dir/abstract.$corner.spef
    read_constraints $dir/abstract.$corner.sdc
    read_constraints_after_tree ""
    read_spef $dir/abstract.$corner.spef
}

write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $dir/$design.lef
