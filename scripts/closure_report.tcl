set level $::env(CLOSURE_LEVEL)
set mode $::env(CLOSURE_MODE)
set corner $::env(CLOSURE_CORNER)
set prefix $::env(CLOSURE_OUT)
set lefs $::env(CLOSURE_LEFS)
set faster_period $::env(CLOSURE_FASTER_PERIOD)
set run(pep_lane) [expr {[info exists ::env(CLOSURE_LANE_RUN)] ? $::env(CLOSURE_LANE_RUN) : "build/signoff/pep_lane"}]
set run(dipper_pep) [expr {[info exists ::env(CLOSURE_TOP_RUN)] ? $::env(CLOSURE_TOP_RUN) : "build/signoff/dipper_pep"}]
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {message} {
    puts "CLOSURE FAIL: $message"
    exit 1
}

set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corner_views $corner] cell_view memory_view extraction_view

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set levels [expr {$level eq "dipper_pep" ? {pep_lane dipper_pep} : {pep_lane}}]
set inputs [list $platform_lib/sg13g2_stdcell_$cell_view.lib constraints/$level.$mode.sdc]
foreach memory $memories { lappend inputs $sram_lib/${memory}_$memory_view.lib }
foreach name $levels {
    lappend inputs $run($name)/layout/final.v $run($name)/layout/final.def \
        $run($name)/parasitics/$extraction_view.spef
}
lappend inputs {*}$lefs
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} { fail "no file $file" }
}

# libraries, netlists and parasitics, as the flat timing reads them
read_liberty $platform_lib/sg13g2_stdcell_$cell_view.lib
foreach memory $memories { read_liberty $sram_lib/${memory}_$memory_view.lib }
foreach name $levels { read_verilog $run($name)/layout/final.v }
link_design $level

read_spef $run($level)/parasitics/$extraction_view.spef
if {$level eq "dipper_pep"} {
    foreach partition $partitions {
        read_spef -path $partition $run(pep_lane)/parasitics/$extraction_view.spef
    }
}
report_parasitic_annotation -report_unannotated > $prefix.annotation
set channel [open $prefix.annotation]
set annotation_text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation_text]} { fail "annotation report not understood" }
set unannotated 0
foreach line [split $annotation_text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
}
if {$unannotated} { fail "parasitics missing on $unannotated drivers with loads" }

set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Timed flat, the partition's own crossing bounds and the sum of both levels' reset bounds are added
# as the flat timing adds them, because the top's constraints leave them to the partition.
if {$level eq "dipper_pep"} {
    foreach clock [all_clocks] {
        if {![string match lane*_clk [get_name $clock]]} continue
        set_max_delay -ignore_clock_latency 5.0 -from $clock -to [get_clocks core_clk]
        set_false_path -hold -from $clock -to [get_clocks core_clk]
        set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to $clock
        set_false_path -hold -from [get_clocks core_clk] -to $clock
    }
    if {$mode eq "func"} {
        set reset_pins [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n u_lane*/ring_rst_n}]
        set reset_ports [get_ports {core_rst_n lane*_rst_n ring_rst_n}]
        set_max_delay -ignore_clock_latency 10.0 -from $reset_ports -through $reset_pins
        set_false_path -hold -from $reset_ports -through $reset_pins
    }
}

# class filters
proc owner {name} {
    if {[regexp {^(u_lane\d)/} $name -> partition]} { return $partition }
    return top
}

proc claimed {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc instance_of {name} {
    if {[string first / $name] < 0} { return $name }
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc domain {clock} {
    if {$clock eq ""} { return "" }
    return [regsub {^lane\d_clk$} [get_name $clock] lane_clk]
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_*"]
set macro_names [lmap cell $macros { get_full_name $cell }]
set scan_pins [get_pins -hierarchical */SCD]
if {![llength $macros] || ![llength $scan_pins]} { fail "no macro or no scan flop found" }
set fetch_patterns {slot_* win_* dsk_*}
set engine_pattern {u_fitters.g_fitter*.u_engine.*}
set filters [dict create crossing {} scan {} ring {} fetch {} sram {} mac {} other {}]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        set domains [list [domain $from] [domain $to]]
        if {[lindex $domains 0] ne [lindex $domains 1] && "core_clk" in $domains} {
            dict lappend filters crossing [list -from $from -to $to]
        }
    }
}
dict lappend filters crossing [list -from [get_ports *rst_n]]
dict lappend filters scan [list -to $scan_pins] [list -from [get_ports scan_in*]] [list -to [get_ports scan_out*]]
dict lappend filters ring [list -from [get_clocks ring_clk] -to [get_clocks ring_clk]]
if {$level eq "dipper_pep"} {
    set fetch_pins [get_pins [lmap pattern $fetch_patterns { string cat u_lane*/ $pattern }]]
    dict lappend filters fetch [list -through $fetch_pins]
    set engine [get_cells $engine_pattern]
    if {![llength $engine]} { fail "no fitter datapath cell found" }
    dict lappend filters mac [list -to $engine] [list -from $engine]
} else {
    dict lappend filters fetch [list -from [get_ports $fetch_patterns -filter "direction == input"]] \
        [list -to [get_ports $fetch_patterns -filter "direction == output"]]
}
dict lappend filters sram [list -from $macros] [list -to $macros]

# Other paths are searched between the registers and ports of one level that no class above claims, so
# that the paths of those classes do not crowd them out of the search.
set claimed_ports [concat {scan_* *rst_n ring_* *clk test_mode} $fetch_patterns]
set starts [dict create top {}]
set ends [dict create top {}]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {$name in $macro_names || [string match $engine_pattern $name]} continue
    dict lappend starts [owner $name] $cell
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    set name [get_full_name $pin]
    if {[string match */SCD $name] || [string match */SCE $name]} continue
    set instance [instance_of $name]
    if {$instance in $macro_names || [string match $engine_pattern $instance]} continue
    dict lappend ends [owner $name] $pin
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![claimed $name $claimed_ports]} { dict lappend starts top $port }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![claimed $name $claimed_ports]} { dict lappend ends top $port }
}
dict for {region cells} $starts {
    if {[llength $cells] && [llength [dict get $ends $region]]} {
        dict lappend filters other [list -from $cells -to [dict get $ends $region]]
    }
}

# Every class must show a path wherever its logic is timed: hold is not checked on the crossings, and
# the partition alone has no fitter.
set expected [dict create max {crossing scan ring fetch sram other} min {scan ring fetch sram other}]
if {$level eq "dipper_pep"} {
    dict lappend expected max mac
    dict lappend expected min mac
}

# the classes are tried in this order, so each path belongs to one
proc path_class {path} {
    global level fetch_patterns engine_pattern macro_names
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_domain [domain [get_property $path startpoint_clock]]
    set end_domain [domain [get_property $path endpoint_clock]]
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $end] < 0}]
    if {($start_domain ne "" && $end_domain ne "" && $start_domain ne $end_domain)
        || ($start_port && [string match *rst_n $start])} { return crossing }
    if {[string match */SCD $end] || ($start_port && [string match scan_in* $start])
        || ($end_port && [string match scan_out* $end])} { return scan }
    if {$start_domain eq "ring_clk" && $end_domain eq "ring_clk"} { return ring }
    if {$level eq "dipper_pep"} {
        if {[owner $start] ne [owner $end] && $start_domain eq "core_clk"} { return fetch }
    } else {
        foreach pattern $fetch_patterns {
            if {($start_port && [string match $pattern $start]) || ($end_port && [string match $pattern $end])} {
                return fetch
            }
        }
    }
    if {[instance_of $start] in $macro_names || [instance_of $end] in $macro_names} { return sram }
    if {[string match $engine_pattern $start] || [string match $engine_pattern $end]} { return mac }
    return other
}

# worst paths of one class, one per endpoint, from ever wider searches until one is of the class
proc class_paths {kind class keep} {
    global filters
    foreach {count per_endpoint} {20 4 400 8 5000 1} {
        set found {}
        foreach filter [dict get $filters $class] {
            set paths [find_timing_paths -path_delay $kind {*}$filter -group_path_count $count \
                -endpoint_path_count $per_endpoint -sort_by_slack]
            set matches {}
            foreach path $paths {
                if {[path_class $path] eq $class} { lappend matches [list [get_property $path slack] $path] }
            }
            foreach path [worst_ends [lsort -real -index 0 $matches] $keep] {
                lappend found [list [get_property $path slack] [path_record $path]]
            }
        }
        if {[llength $found]} break
    }
    return [worst_ends [lsort -real -index 0 $found] $keep]
}

# first items of a sorted list of {slack path-or-record} with distinct endpoints
proc worst_ends {items keep} {
    set chosen {}
    set ends {}
    foreach item $items {
        set object [lindex $item 1]
        set end [get_full_name [expr {[llength $object] > 1 ? [dict get $object end] : [get_property $object endpoint]}]]
        if {$end in $ends} continue
        lappend ends $end
        lappend chosen $object
        if {[llength $chosen] == $keep} break
    }
    return $chosen
}

# A path object lives only until the next search, so what the report needs is copied out at once. The
# point lists are left alone, because the timer stops giving them after the first thousand or so paths
# of a session.
proc path_record {path} {
    set launch_clock [get_property $path startpoint_clock]
    set capture_clock [get_property $path endpoint_clock]
    return [dict create slack [get_property $path slack] start [get_property $path startpoint] \
        end [get_property $path endpoint] \
        launch_clock [expr {$launch_clock eq "" ? "-" : [get_name $launch_clock]}] \
        capture_clock [expr {$capture_clock eq "" ? "-" : [get_name $capture_clock]}]]
}

# One path in the timer's own report, and its rows for the digest and the points list. The worst path
# between the two ends is the one found, unless its slack says otherwise.
proc path_report {kind record} {
    global prefix
    set start [dict get $record start]
    set start_name [get_full_name $start]
    set from [expr {[string first / $start_name] < 0 ? $start : [get_cells -of_objects $start]}]
    report_checks -path_delay $kind -from $from -to [dict get $record end] -format full -fields {input_pin} \
        -digits 3 > $prefix.path
    set channel [open $prefix.path]
    set text [read $channel]
    close $channel
    if {[regexp -all {slack \((MET|VIOLATED)\)} $text] != 1
        || ![regexp {([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        fail "no slack in the report of $start_name"
    }
    if {abs($slack - [dict get $record slack]) > 0.0015} {
        fail "report of $start_name gives slack $slack, the path [dict get $record slack]"
    }
    set latencies [regexp -all -inline {([-\d.]+)\s+[-\d.]+\s+clock network delay} $text]
    set reconvergence 0.0
    regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> reconvergence
    set rows {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} break
        if {![regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)} $line -> delay time edge pin cell]} {
            continue
        }
        lappend rows [list $pin $cell $delay $time $edge]
    }
    if {[llength $rows] < 2} { fail "report of $start_name not understood" }
    return [list text $text slack $slack latencies [lmap {whole value} $latencies { set value }] \
        reconvergence $reconvergence rows $rows]
}

set out [open $prefix.rpt w]
puts $out "level $level mode $mode corner $corner"
puts $out "read: [join $inputs "\n      "]"
puts $out ""

# worst path of each clock
set clock_worst [dict create setup {} hold {}]
foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    foreach clock [all_clocks] {
        set paths [find_timing_paths -path_delay $kind -to $clock -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set class [path_class $path]
        dict set clock_worst $check [get_name $clock] [list $class [get_property $path slack]]
        puts $out [format "clock %-10s %-5s slack %8.3f  %s" [get_name $clock] $check [get_property $path slack] $class]
    }
}
puts $out ""

set classes [open $prefix.classes w]
puts $classes [join {level mode corner check class rank slack startpoint endpoint launch_clock capture_clock
    launch_latency capture_latency reconvergence data_delay cell_delay wire_delay stages} \t]
set point_rows {}
set class_worst [dict create setup {} hold {}]
foreach kind {max min} {
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    foreach class {fetch mac sram ring scan crossing other} {
        if {![dict exists $filters $class] || ![llength [dict get $filters $class]]} continue
        set paths [class_paths $kind $class 5]
        if {![llength $paths]} {
            if {$class in [dict get $expected $kind]} { fail "no $check path of class $class" }
            puts $out "class $class $check: none"
            continue
        }
        set rank 0
        foreach record $paths {
            incr rank
            set report [path_report $kind $record]
            set rows [dict get $report rows]
            set cell_delay 0.0
            set wire_delay 0.0
            set stages {}
            set index 0
            foreach row $rows {
                lassign $row pin cell delay time edge
                set direction [expr {[string first / $pin] < 0 ? "port" : [get_property [get_pins $pin] direction]}]
                if {$index > 0} {
                    if {$direction eq "output"} {
                        set cell_delay [expr {$cell_delay + $delay}]
                        lappend stages [list $delay "[instance_of $pin] ($cell)"]
                    } else {
                        set wire_delay [expr {$wire_delay + $delay}]
                        lappend stages [list $delay "wire to $pin"]
                    }
                }
                lappend point_rows [list $level $mode $corner $check $class $rank $index $pin [instance_of $pin] \
                    $cell $direction $delay $time]
                incr index
            }
            set latencies [dict get $report latencies]
            lassign [expr {[llength $latencies] == 2 ? $latencies : {- -}}] launch_latency capture_latency
            set data_delay [expr {[lindex $rows end 3] - [lindex $rows 0 3]}]
            set main_stages [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
            set start [get_full_name [dict get $record start]]
            set end [get_full_name [dict get $record end]]
            set launch_clock [dict get $record launch_clock]
            set capture_clock [dict get $record capture_clock]
            puts $classes [join [list $level $mode $corner $check $class $rank [dict get $report slack] $start $end \
                $launch_clock $capture_clock $launch_latency $capture_latency [dict get $report reconvergence] \
                [format %.3f $data_delay] [format %.3f $cell_delay] [format %.3f $wire_delay] \
                [join [lmap stage $main_stages { format "%.3f %s" {*}$stage }] "; "]] \t]
            if {$rank > 1} continue
            dict set class_worst $check $class [dict get $report slack]
            puts $out "class $class $check: slack [dict get $report slack] ($launch_clock to $capture_clock)"
            puts $out "  from $start"
            puts $out "  to   $end"
            puts $out [format "  data path %.3f ns: cells %.3f ns, wires %.3f ns, %d stages" $data_delay $cell_delay \
                $wire_delay [llength $stages]]
            if {$launch_latency ne "-"} {
                puts $out [format "  clock latency launch %.3f ns, capture %.3f ns, skew %+.3f ns, reconvergence %.3f ns" \
                    $launch_latency $capture_latency [expr {$capture_latency - $launch_latency}] \
                    [dict get $report reconvergence]]
            }
            foreach stage $main_stages { puts $out [format "  %7.3f  %s" {*}$stage] }
            puts $out [dict get $report text]
        }
    }
}
close $classes

# The worst path of each clock and every endpoint below the faster clock's cut must not be worse than
# the worst path found for its class, or a class search has missed it.
dict for {check clocks} $clock_worst {
    dict for {clock figures} $clocks {
        lassign $figures class slack
        if {![dict exists $class_worst $check $class] || [dict get $class_worst $check $class] > $slack + 0.0015} {
            fail "the class search missed the $check path of $clock, slack $slack, class $class"
        }
    }
}

# Core endpoints that a faster core clock would fail, by the class of each one's worst path. The tester
# clocks of the shift mode do not follow the core clock, so only the functional mode is counted.
if {$mode eq "func"} {
    set period [get_property [get_clocks core_clk] period]
    set cut [expr {$period - $faster_period}]
    set limit 100000
    set paths [find_timing_paths -path_delay max -to [get_clocks core_clk] -slack_max $cut -group_path_count $limit \
        -endpoint_path_count 1]
    if {[llength $paths] >= $limit} { fail "more than $limit endpoints below $cut ns" }
    set below [dict create]
    foreach path $paths {
        set class [path_class $path]
        set slack [get_property $path slack]
        if {![dict exists $below $class]} { dict set below $class [list 0 $slack] }
        lassign [dict get $below $class] count worst
        dict set below $class [list [incr count] [expr {min($worst, $slack)}]]
    }
    dict for {class figures} $below {
        set slack [lindex $figures 1]
        if {![dict exists $class_worst setup $class] || [dict get $class_worst setup $class] > $slack + 0.0015} {
            fail "the class search missed a setup path of class $class, slack $slack"
        }
    }
    set faster [open $prefix.faster w]
    puts $faster [join {level mode corner period faster_period class endpoints worst_slack} \t]
    puts $out [format "core clock at %.3f ns instead of %.3f ns: %d endpoints now below %.3f ns" \
        $faster_period $period [llength $paths] $cut]
    foreach class [dict keys $filters] {
        if {![dict exists $below $class]} {
            puts $faster [join [list $level $mode $corner $period $faster_period $class 0 -] \t]
            continue
        }
        lassign [dict get $below $class] count worst
        puts $faster [join [list $level $mode $corner $period $faster_period $class $count $worst] \t]
        puts $out [format "  %-8s %6d endpoints, worst slack %.3f ns, %.3f ns at the faster clock" $class $count $worst \
            [expr {$worst - $cut}]]
    }
    close $faster
    puts $out ""
}

# locations: cell centres, and for macros the pin, from the DEF of each level and the LEF sizes
proc read_section {def_file section} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} { fail "no units in $def_file" }
    set first [string first "\n$section " $text]
    set last [string first "\nEND $section" $text]
    if {$first < 0 || $last < $first} { fail "no $section in $def_file" }
    return [list $units [split [string range $text $first $last] ";"]]
}

set sizes {}
set macro_pins {}
foreach lef $lefs {
    set channel [open $lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} continue
        if {[regexp {^\s+SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} { dict set sizes $macro [list $width $height] }
        if {![string match RM_* $macro]} continue
        if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s+RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $line -> x1 y1 x2 y2]} {
            dict set macro_pins $macro $pin [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
            set pin ""
        }
    }
    close $channel
}

proc place {x y width height orient px py} {
    switch $orient {
        N { return [list [expr {$x + $px}] [expr {$y + $py}]] }
        S { return [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]] }
        FN { return [list [expr {$x + $width - $px}] [expr {$y + $py}]] }
        FS { return [list [expr {$x + $px}] [expr {$y + $height - $py}]] }
    }
    fail "orientation $orient is not used in this design"
}

# the partition's own instances go under lane/ when the top is read, to be placed through each u_laneK
set component_pattern {^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+}
append component_pattern {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)}
set pin_pattern {^\s*-\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)}
set placements {}
foreach name $levels {
    set space [expr {$name eq "pep_lane" && $level eq "dipper_pep" ? "lane/" : ""}]
    lassign [read_section $run($name)/layout/final.def COMPONENTS] units records
    foreach record $records {
        if {[regexp $component_pattern $record -> instance master x y orient]} {
            dict set placements $space[string map {\\ ""} $instance] \
                [list $master [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
        }
    }
    if {$name ne $level} continue
    lassign [read_section $run($name)/layout/final.def PINS] units records
    foreach record $records {
        if {[regexp $pin_pattern $record -> port x y]} {
            dict set placements [string map {\\ ""} $port] [list port [expr {$x / double($units)}] [expr {$y / double($units)}] N]
        }
    }
}

proc locate {instance pin} {
    global placements sizes macro_pins
    set inner $instance
    set frame ""
    if {[regexp {^(u_lane\d)/(.*)$} $instance -> partition inner]} {
        set frame [dict get $placements $partition]
        set inner lane/$inner
    }
    if {![dict exists $placements $inner]} { fail "no placement of $instance in the DEF" }
    lassign [dict get $placements $inner] master x y orient
    if {$master eq "port"} {
        set location [list $x $y]
    } else {
        if {![dict exists $sizes $master]} { fail "no LEF size of $master" }
        lassign [dict get $sizes $master] width height
        set pin_name [lindex [split $pin /] end]
        if {[dict exists $macro_pins $master $pin_name]} {
            lassign [dict get $macro_pins $master $pin_name] px py
        } else {
            set px [expr {$width / 2.0}]
            set py [expr {$height / 2.0}]
        }
        set location [place $x $y $width $height $orient $px $py]
    }
    if {$frame ne ""} {
        lassign $frame master x y orient
        lassign [dict get $sizes $master] width height
        set location [place $x $y $width $height $orient {*}$location]
    }
    return $location
}

set points [open $prefix.points w]
puts $points [join {level mode corner check class rank index pin instance cell direction delay arrival x_um y_um} \t]
foreach row $point_rows {
    lassign [locate [lindex $row 8] [lindex $row 7]] x y
    puts $points [join [concat $row [format %.2f $x] [format %.2f $y]] \t]
}
close $points
close $out
file delete $prefix.path
puts "CLOSURE REPORT DONE $level $mode $corner: [llength $point_rows] points"
