# both levels timed flat: the top's netlist with every partition's netlist and parasitics in place
source flow/lib/kit.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}
foreach file [list build/dipper_pep/6_final.v build/dipper_pep/6_final.spef \
        build/pep_lane/6_final.v build/pep_lane/6_final.spef constraints/dipper_pep.$mode.sdc] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 1
    }
}

# memories from the kit's own views, as the sign-off reads them; the flow platform keeps older copies
proc macro_view {macro kind suffix} {
    foreach dir [list $::sram_dir $::platform_dir] {
        set path $dir/$kind/$macro$suffix
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $macro"
}

set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_kit $memories {} $corner
read_verilog build/pep_lane/6_final.v
read_verilog build/dipper_pep/6_final.v
link_design -hier dipper_pep

read_spef -corner $corner build/dipper_pep/6_final.spef
foreach partition $partitions {
    read_spef -corner $corner -path $partition build/pep_lane/6_final.spef
}

set ::clock_tree_built 1
read_sdc constraints/dipper_pep.$mode.sdc
set_propagated_clock [all_clocks]

# the partition's own crossing bounds, which its constraints give and the top's do not
foreach lane {0 1 2 3} {
    set_max_delay -ignore_clock_latency 5.0 -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}

set out [open $report_file w]
puts $out "corner $corner mode $mode"
set failures 0
foreach kind {max min} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_delay $kind -to [get_clocks $name] -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        set slack [get_property [lindex $ends 0] slack]
        puts $out [format "%-6s %-10s slack %8.3f" [expr {$kind eq "max" ? "setup" : "hold"}] $name $slack]
        if {$slack < 0} { incr failures }
    }
}

# insertion and skew of the core clock over every register and memory clock pin of both levels
report_clock_latency -clock core_clk -digits 3 > $report_file.latency
set channel [open $report_file.latency]
set latency [read $channel]
close $channel
puts $out $latency
report_checks -path_delay min -to [get_clocks core_clk] -digits 3 -format full_clock_expanded > $report_file.hold
close $out
puts [read [open $report_file]]
if {$failures} {
    puts "FLAT TIMING FAIL ($failures)"
    exit 1
}
puts "FLAT TIMING PASS"
