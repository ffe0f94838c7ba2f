source flow/pep_lane/setup.tcl
set dir $::env(LEVEL_DIR)
set corner $::env(CORNER)

# the port's driving cell would be counted into every arc of the view
set sdc_in [open $::env(SDC_FILE) r]
set sdc_out [open $dir/abstract.$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out

read_db $dir/3_place.odb
read_constraints $dir/abstract.$corner.sdc
read_parasitics_setup
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $dir/$design.lef
