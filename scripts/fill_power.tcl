# power of both levels flat at the typical corner, vectorless, with the parasitics that the
# environment names; the fill's share comes from two such runs that differ only in the parasitics
set lane_netlist $::env(POWER_LANE_NETLIST)
set top_netlist $::env(POWER_TOP_NETLIST)
set lane_spef $::env(POWER_LANE_SPEF)
set top_spef $::env(POWER_TOP_SPEF)
set report_file $::env(POWER_REPORT)
set input_activity 0.1
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set libraries [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach memory $memories { lappend libraries $sram_lib/${memory}_typ_1p20V_25C.lib }
foreach file [concat $libraries $lane_netlist $top_netlist $lane_spef $top_spef constraints/dipper_pep.func.sdc] {
    if {![file exists $file]} {
        puts "FILL POWER FAIL: no file $file"
        exit 1
    }
}

foreach library $libraries { read_liberty $library }
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dipper_pep

read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $lane_spef
}

set ::clock_tree_built 1
read_sdc constraints/dipper_pep.func.sdc
set_propagated_clock [all_clocks]

# inputs other than clocks toggle in one cycle of ten; registers and gates take the propagated rate
set_power_activity -input -activity $input_activity -duty 0.5

# sums of internal, switching and leakage power, in W, for the top's own cells and each partition
foreach group [concat top $partitions] {
    foreach part {internal switching leakage} { set sum($group,$part) 0.0 }
}
set corner [sta::cmd_scene]
set count 0
foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set group top
    foreach partition $partitions {
        if {[string match $partition/* $name]} { set group $partition }
    }
    lassign [sta::instance_power $instance $corner] internal switching leakage
    set sum($group,internal) [expr {$sum($group,internal) + $internal}]
    set sum($group,switching) [expr {$sum($group,switching) + $switching}]
    set sum($group,leakage) [expr {$sum($group,leakage) + $leakage}]
    incr count
}
if {$count == 0} {
    puts "FILL POWER FAIL: no instance was read"
    exit 1
}

set channel [open $report_file w]
puts $channel "instances $count"
foreach group [concat top $partitions] {
    puts $channel [format "%-8s internal %.6e switching %.6e leakage %.6e" $group \
        $sum($group,internal) $sum($group,switching) $sum($group,leakage)]
}
close $channel
puts "FILL POWER DONE $report_file"
