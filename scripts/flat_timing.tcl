# both levels timed flat: the top's routed netlist with every partition's netlist in place, each
# level with its own extracted parasitics of the corner, in a timer that keeps the hierarchy
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set lane_run [expr {[info exists ::env(FLAT_LANE_RUN)] ? $::env(FLAT_LANE_RUN) : "build/signoff/pep_lane"}]
set top_run [expr {[info exists ::env(FLAT_TOP_RUN)] ? $::env(FLAT_TOP_RUN) : "build/signoff/dipper_pep"}]
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_views $corner] cell_view memory_view extraction_view

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
# netlists and parasitics of the sign-off runs, unless a run names its own
set lane_netlist $lane_run/layout/final.v
set top_netlist $top_run/layout/final.v
if {[info exists ::env(FLAT_LANE_NETLIST)]} { set lane_netlist $::env(FLAT_LANE_NETLIST) }
if {[info exists ::env(FLAT_TOP_NETLIST)]} { set top_netlist $::env(FLAT_TOP_NETLIST) }
set lane_spef $lane_run/parasitics/$extraction_view.spef
set top_spef $top_run/parasitics/$extraction_view.spef
if {[info exists ::env(FLAT_LANE_SPEF)]} { set lane_spef $::env(FLAT_LANE_SPEF) }
if {[info exists ::env(FLAT_TOP_SPEF)]} { set top_spef $::env(FLAT_TOP_SPEF) }
set inputs [list $platform_lib/sg13g2_stdcell_$cell_view.lib \
    $lane_netlist $top_netlist $lane_spef $top_spef \
    constraints/dipper_pep.$mode.sdc]
foreach memory $memories { lappend inputs $sram_lib/${memory}_$memory_view.lib }
foreach file $inputs {
    if {![file exists $file]} {
        puts "FLAT TIMING FAIL: no file $file"
        exit 1
    }
}

# libraries and netlists
read_liberty $platform_lib/sg13g2_stdcell_$cell_view.lib
foreach memory $memories { read_liberty $sram_lib/${memory}_$memory_view.lib }
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dipper_pep

# parasitics: the top's own nets, then each partition's inside its instance
read_spef $top_spef
foreach partition $partitions {
    read_spef -path $partition $lane_spef
}
report_parasitic_annotation -report_unannotated > $report_file.annotation
set channel [open $report_file.annotation]
set annotation_text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation_text]} {
    puts "FLAT TIMING FAIL: annotation report not understood"
    exit 1
}

# an output that drives nothing has no parasitics to miss
set unannotated {}
foreach line [split $annotation_text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend unannotated $name }
}

# constraints: the top's, then the partition's own bounds, which the top's do not give
set ::clock_tree_built 1
read_sdc constraints/dipper_pep.$mode.sdc
set_propagated_clock [all_clocks]

set lane_clocks {}
foreach clock [all_clocks] {
    if {[string match lane*_clk [get_name $clock]]} { lappend lane_clocks $clock }
}
# lane to core crossings, Gray pointers and the words that they qualify, in both modes as in the
# partition's constraints
foreach lane_clock $lane_clocks {
    set_max_delay -ignore_clock_latency 5.0 -from $lane_clock -to [get_clocks core_clk]
    set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to $lane_clock
    set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
}

if {$mode eq "func"} {
    # Raw resets: the top bounds the wire to the partition pin and the partition the wire from it, so
    # the flat path gets the sum.
    set reset_pins [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n u_lane*/ring_rst_n}]
    set reset_ports [get_ports {core_rst_n lane*_rst_n ring_rst_n}]
    set_max_delay -ignore_clock_latency 10.0 -from $reset_ports -through $reset_pins
    set_false_path -hold -from $reset_ports -through $reset_pins
}

# worst slack of each clock, setup and hold, recovery and removal included
set out [open $report_file w]
puts $out "corner $corner mode $mode"
puts $out "parasitics $top_spef $lane_spef"
puts $out "unannotated drivers with loads: [llength $unannotated]"
set failures 0
if {[llength $unannotated]} {
    puts $out "FAIL parasitics missing on [llength $unannotated] drivers: [lrange $unannotated 0 9]"
    incr failures
}
foreach kind {max min} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_delay $kind -to $clock -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        set slack [get_property [lindex $ends 0] slack]
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
        puts $out [format "%-6s %-10s slack %8.3f  %s" $check $name $slack $verdict]
        if {$slack < 0} { incr failures }
    }
}

# insertion and skew over every register and memory clock pin of both levels, in func at slow
set clock_limits {core_clk {5.1 0.8} lane0_clk {2.7 0.5} lane1_clk {2.7 0.5} lane2_clk {2.7 0.5} lane3_clk {2.7 0.5}}
if {$mode eq "func" && $corner eq "slow"} {
    dict for {name limit} $clock_limits {
        lassign $limit insertion_limit skew_limit
        report_clock_latency -clock $name -digits 3 > $report_file.latency
        set channel [open $report_file.latency]
        set latency_text [read $channel]
        close $channel
        if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $latency_text -> low high skew]} {
            puts $out "FAIL clock latency of $name not understood"
            puts $latency_text
            incr failures
            continue
        }
        set verdict "ok"
        if {$high > $insertion_limit || $skew > $skew_limit} {
            set verdict "FAIL"
            incr failures
        }
        puts $out [format "clock  %-10s insertion %6.3f (at most %.1f)  skew %6.3f (at most %.1f)  %s" \
            $name $high $insertion_limit $skew $skew_limit $verdict]
    }
}
close $out

# nets on the setup paths nearest to failing, for the fill's keep-away
if {[info exists ::env(FLAT_CRITICAL_NETS)]} {
    set critical_slack $::env(FLAT_CRITICAL_SLACK)
    set critical {}
    set paths [find_timing_paths -path_delay max -slack_max $critical_slack -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        set points [get_property $path points]
        # the timer can return a path without its points, which would drop its nets unseen
        if {![llength $points]} {
            puts "FLAT TIMING FAIL: a path below $critical_slack ns came without its points"
            exit 1
        }
        foreach point $points {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { dict set critical [get_full_name $net] 1 }
        }
    }
    set channel [open $::env(FLAT_CRITICAL_NETS) w]
    foreach name [dict keys $critical] { puts $channel $name }
    close $channel
    puts "critical nets below $critical_slack ns: [dict size $critical] on [llength $paths] paths"
}

report_checks -path_delay max -group_path_count 3 -digits 3 -format full_clock_expanded > $report_file.setup
report_checks -path_delay min -group_path_count 3 -digits 3 -format full_clock_expanded > $report_file.hold
puts [read [open $report_file]]
if {$failures} {
    puts "FLAT TIMING FAIL ($failures)"
    exit 1
}
puts "FLAT TIMING PASS"
