source flow/dipper_pep/setup.tcl
set dir $::env(LEVEL_DIR)
set reports $dir/reports
file mkdir $reports
read_def $dir/eco_spliced.def
set_routing_layers -signal $signal_layers

global_connect
write_db $dir/6_final.odb
write_def $dir/6_final.def
write_verilog $dir/6_final.v

extract_routed $dir/6_final.spef
read_constraints_after_tree ""
read_spef $dir/6_final.spef

# the register and the paths through the new gates at both corners
set list [open $::env(ECO_SPARES)]
set spares [lsearch -all -inline -not [split [string trim [read $list]] \n] {#*}]
close $list
file delete $reports/eco_paths.rpt
sta::redirect_file_append_begin $reports/eco_paths.rpt
foreach corner {slow fast} {
    foreach kind {max min} {
        foreach spare $spares {
            foreach pin [get_pins $spare/*] {
                if {[get_property $pin direction] ne "output"} continue
                report_checks -through $pin -path_delay $kind -corner $corner -format full_clock_expanded -digits 3
            }
        }
        report_checks -to [get_pins {u_events.u_events.u_ram/A_DIN[7]}] -path_delay $kind -corner $corner \
            -format full_clock_expanded -digits 3
    }
}
sta::redirect_file_end

check_placement -verbose -report_file_name $reports/6_final.placement
check_constraints $reports/6_final.constraints
check_supplies $reports/6_final.supplies
write_flat_clock_arrivals $reports/6_final.flat_clocks $partition $partition_clocks
write_stage_reports 6_final $reports
write_stage_summary 6_final $reports/6_final.summary \
    [dict create antenna_violations [check_antennas -report_file $reports/6_final.antenna.rpt]] $partition
