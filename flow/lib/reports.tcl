# worst and total negative slack by capture clock at one corner; bounded crossings apart
proc slack_by_clock {corner kind} {
    set figures {}
    set paths [find_timing_paths -path_delay $kind -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        if {[$path is_path_delay]} {
            set group max_delay
        } elseif {[$path target_clk] ne "NULL"} {
            set group [get_name [$path target_clk]]
        } else {
            set group unclocked
        }
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $figures $group]} { dict set figures $group [list $slack 0.0 0] }
        lassign [dict get $figures $group] worst total count
        if {$slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
        dict set figures $group [list $worst $total [incr count]]
    }
    return $figures
}

# a notched core is kept as its bounding box, so the floorplan records its true area
proc core_polygon_area {} {
    set recorded [odb::dbDoubleProperty_find [ord::get_db_block] core_area_um2]
    if {$recorded ne "NULL"} { return [$recorded getValue] }
    set points [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
    set sum 0.0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        set sum [expr {$sum + double($ax) * $by - double($bx) * $ay}]
    }
    return [expr {abs($sum) / 2 / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# utilization of the core; partitions apart, so that a top reads its own share too
proc core_utilization {{partitions {}}} {
    set core_area [core_polygon_area]
    set cells 0.0
    set memories 0.0
    set blocks 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master getName] in $partitions} {
            set blocks [expr {$blocks + $area}]
        } elseif {[$master isBlock]} {
            set memories [expr {$memories + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set figures [dict create core_area $core_area cell_area $cells memory_area $memories cells $count \
        utilization [expr {($cells + $memories + $blocks) / $core_area}]]
    if {[llength $partitions]} {
        set free [expr {$core_area - $blocks}]
        set channels [odb::dbDoubleProperty_find [ord::get_db_block] channel_area_um2]
        if {$channels ne "NULL"} { set free [expr {$free - [$channels getValue]}] }
        dict set figures partition_area $blocks
        dict set figures own_utilization [expr {($cells + $memories) / $free}]
    }
    return $figures
}

proc write_stage_summary {stage file {extra {}} {partitions {}}} {
    set out [open $file w]
    puts $out "stage $stage"
    dict for {name value} [core_utilization $partitions] {
        puts $out [format "%-22s %s" $name [expr {[string is integer $value] ? $value : [format %.4g $value]}]]
    }
    dict for {name value} $extra { puts $out [format "%-22s %s" $name $value] }
    foreach kind {max min} corner {slow fast} label {setup hold} {
        dict for {group figures} [slack_by_clock $corner $kind] {
            lassign $figures worst total count
            puts $out [format "%-6s %-6s %-16s wns %8.3f  tns %10.3f  endpoints %d" $label $corner $group $worst $total $count]
        }
    }
    close $out
}

proc write_stage_reports {stage dir} {
    file mkdir $dir
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $dir/$stage.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 > $dir/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.limits.rpt
    report_design_area > $dir/$stage.area.rpt
}

# core and ring latency over both levels: each partition pin adds the spread inside the
# partition, as its own routed run reported it (clock, corner, min, max, macro min, macro max)
proc write_flat_clock_arrivals {file partition inner_report} {
    set inner {}
    set in [open $inner_report r]
    foreach line [lrange [split [read $in] \n] 1 end] {
        if {[llength $line] < 9} continue
        lassign $line clock corner sinks low high mean spread macro_low macro_high
        if {$macro_low ne "-"} {
            set low [expr {min($low, $macro_low)}]
            set high [expr {max($high, $macro_high)}]
        }
        dict set inner $clock $corner [list $low $high]
    }
    close $in

    set out [open $file w]
    puts $out "clock      corner  registers  memories  partitions  min    max    spread"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner {slow fast} {
            set arrivals {}
            set counts {registers 0 memories 0 partitions 0}
            foreach pin [all_registers -clock $name -clock_pins] {
                set arrival [clock_arrival_at $pin $corner $name]
                if {$arrival eq ""} continue
                set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                if {[$master getName] eq $partition} {
                    set port [regsub {^lane\d+_} $name lane_]
                    if {[get_full_name [$pin port]] ne $port || ![dict exists $inner $port $corner]} continue
                    lassign [dict get $inner $port $corner] low high
                    lappend arrivals [expr {$arrival + $low}] [expr {$arrival + $high}]
                    dict incr counts partitions
                } elseif {[$master isBlock]} {
                    lappend arrivals $arrival
                    dict incr counts memories
                } else {
                    lappend arrivals $arrival
                    dict incr counts registers
                }
            }
            if {![llength $arrivals]} continue
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts $out [format "%-10s %-7s %9d  %8d  %10d  %.3f  %.3f  %.3f" $name $corner \
                [dict get $counts registers] [dict get $counts memories] [dict get $counts partitions] \
                $low $high [expr {$high - $low}]]
        }
    }
    close $out
}

# a block's pin has an arrival of every clock that reaches it, so the clock is named
proc clock_arrival_at {pin corner clock} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
