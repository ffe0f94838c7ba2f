# the top's own views for chip integration, from the routed database, one corner a session
foreach part {kit checks stage floorplan scan reports route} { source flow/lib/$part.tcl }

set design dipper_pep
set dir $::env(LEVEL_DIR)
set corner $::env(CORNER)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_kit $srams [list $::env(BLOCK_VIEWS)] $corner

# the port's driving cell would be counted into every arc of the view
set sdc_in [open $::env(SDC_FILE) r]
set sdc_out [open $dir/abstract.$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out

# parasitics of the corner with the metal fill
read_db $dir/6_final.odb
read_parasitics_setup
set ::env(SDC_FILE) $dir/abstract.$corner.sdc
read_constraints $dir/abstract.$corner.sdc
read_constraints_after_tree ""
read_spef $dir/parasitics/${design}_$corner.spef

write_timing_model -corner $corner -library_name ${design}_$corner $dir/${design}_$corner.lib

# obstructions over the bounding box, cut to the notched outline afterwards
write_abstract_lef -bloat_occupied_layers $dir/$design.box.lef
