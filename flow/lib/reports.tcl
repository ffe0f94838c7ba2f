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
