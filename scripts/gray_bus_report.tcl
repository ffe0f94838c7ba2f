# gray pointer buses into their synchronizers: datapath delay per bit and arrival spread per bus
source flow/lib/kit.tcl

set def_file $::env(GRAY_DEF)
set spef_file $::env(GRAY_SPEF)
set sdc_file $::env(GRAY_SDC)
set report_file $::env(GRAY_REPORT)
set delay_limit 5.0
set spread_limit 1.0
foreach file [list $def_file $spef_file $sdc_file] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 1
    }
}

read_kit RM_IHPSG13_2P_256x32_c2_bm_bist {} slow
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# each synchronizer of a gray-coded bus and its width
set buses {
    u_buffer.u_write_pointer_sync 7
    u_buffer.u_read_pointer_sync 7
    u_buffer.u_overflow_sync 16
}

set out [open $report_file w]
puts $out [format "%-32s %5s %10s %10s %10s" bus bits max_delay min_arrival max_arrival]
set failures 0
foreach {bus width} $buses {
    set pins [get_pins -quiet "$bus.stage1_q*/D"]
    if {[llength $pins] != $width} {
        puts "FAIL $bus: [llength $pins] synchronizer inputs found, $width expected"
        incr failures
        continue
    }
    set worst_delay 0.0
    set arrivals {}
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq ""} {
            puts "FAIL $bus: no timed path to [get_full_name $pin]"
            incr failures
            continue
        }
        set points [get_property $path points]
                set capture_d [get_property [lindex $points end] arrival]

        # the bound ignores clock latency, so the report of this path starts at the launch clock pin
        set path_file $report_file.path
        report_checks -to $pin -path_delay max -format full -digits 4 > $path_file
        set channel [open $path_file]
        set text [read $channel]
        close $channel
        if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> datapath]} {
            puts "FAIL $bus: no data arrival time for [get_full_name $pin]"
            incr failures
            continue
        }
        set worst_delay [expr {max($worst_delay, $datapath)}]
        lappend arrivals $capture_d
    }
    if {![llength $arrivals]} continue
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "%-32s %5d %10.3f %10.3f %10.3f" $bus $width $worst_delay $low $high]
    if {$worst_delay > $delay_limit} {
        puts "FAIL $bus: datapath delay [format %.3f $worst_delay] ns over $delay_limit ns"
        incr failures
    }
    if {$high - $low > $spread_limit} {
        puts "FAIL $bus: arrival spread [format %.3f [expr {$high - $low}]] ns over $spread_limit ns"
        incr failures
    }
}
close $out
puts [read [open $report_file]]
if {$failures} {
    puts "GRAY BUSES FAIL ($failures)"
    exit 1
}
puts "GRAY BUSES PASS"
