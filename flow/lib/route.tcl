# after the tree the port budgets count from the mean register arrival, so the constraints
# are read a second time once clocks propagate and the wires have a model; an empty
# argument keeps parasitics that were extracted
proc read_constraints_after_tree {parasitics} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# the top's router sees no gate area behind a partition pin, so each input gets a diode
# of its own beside the pin
proc protect_input_ports {diode} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
        set inst [odb::dbInst_create $block $master "port_diode_[regsub -all {[\[\]]} [$bterm getName] _]"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr count
    }
    puts "antenna: $count input ports protected"
    return $count
}

proc fill_rows {masters} {
    filler_placement $masters
    global_connect
}

# per-corner latency of register and macro clock pins; clock gates are not sinks
proc write_clock_arrivals {file} {
    set out [open $file w]
    puts $out "clock      corner  sinks  min    max    mean   spread  macro_min  macro_max"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner {slow fast} {
            set registers {}
            set macros {}
            foreach pin [all_registers -clock $name -clock_pins] {
                set arrival [pin_clock_arrival $pin $corner]
                if {$arrival eq ""} continue
                if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                    lappend macros $arrival
                } else {
                    lappend registers $arrival
                }
            }
            if {![llength $registers]} continue
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set macro_low "-"
            set macro_high "-"
            if {[llength $macros]} {
                set macro_low [format %.3f [tcl::mathfunc::min {*}$macros]]
                set macro_high [format %.3f [tcl::mathfunc::max {*}$macros]]
            }
            puts $out [format "%-10s %-7s %5d  %.3f  %.3f  %.3f  %.3f   %-9s  %s" $name $corner \
                [llength $registers] $low $high $mean [expr {$high - $low}] $macro_low $macro_high]
        }
    }
    close $out
}

proc pin_clock_arrival {pin corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# markers left by the router and antenna violations stop the stage, after its database is
# written for a look
proc check_routing {drc_report antenna_report} {
    set markers 0
    if {[file exists $drc_report]} {
        set in [open $drc_report r]
        set markers [regexp -all -line {^violation type:} [read $in]]
        close $in
    }
    set antennas [check_antennas -report_file $antenna_report]
    puts "routing: $markers router markers, $antennas antenna violations"
    if {$markers || $antennas} {
        stage_fail "$markers router markers (see $drc_report), $antennas antenna violations (see $antenna_report)"
    }
}

proc row_within {x y reach} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$dx <= $reach && $dy <= $reach} { return 1 }
    }
    return 0
}

proc place_diode {master net x y name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

# a partition's abstract has no antenna values, so a diode stands beside each of its inputs
# and beside each gate that it drives; the level's own inputs get one as well. A pin with no
# row within reach is left to the diode behind it in the partition, or to the router's repair,
# because a diode legalized far away would only lengthen the net.
proc protect_block_pins {diode partition reach} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    set reach [dbu $reach]
    set placed 0
    set skipped {}
    set sites {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        set box [$bterm getBBox]
        lappend sites [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend sites $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                    "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set gate [$load getInst]
                    if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                    lassign [inst_centre $gate] x y
                    lappend sites $net $x $y "[$gate getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    foreach {net x y name} $sites {
        if {![row_within $x $y $reach]} {
            lappend skipped $name
            continue
        }
        place_diode $master $net $x $y "pin_diode_[incr placed]"
    }
    puts "antenna: $placed diodes beside block pins, gates they drive and input ports; [llength $skipped] pins with no row within reach: [lrange $skipped 0 9]"
    return $placed
}

# the router takes a notch of the die for an obstruction, so a port pin that ends on the
# notch's edge leaves a marker of no width there; those are counted apart and the rest stop
# the stage as in check_routing
proc check_routing_notched {drc_report antenna_report notch_x notch_y} {
    set markers 0
    set abutting 0
    if {[file exists $drc_report]} {
        set in [open $drc_report r]
        set text [read $in]
        close $in
        set markers [regexp -all -line {^violation type:} $text]
        foreach {- type sources x0 y0 x1 y1} [regexp -all -inline \
                {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            set port_net [expr {[regexp {^net:(\S+) obstruction:\s*$} $sources -> net] && [[ord::get_db_block] findBTerm $net] ne "NULL"}]
            set on_x [expr {abs($x0 - $notch_x) < 0.002 && abs($x1 - $notch_x) < 0.002}]
            set on_y [expr {abs($y0 - $notch_y) < 0.002 && abs($y1 - $notch_y) < 0.002}]
            if {$type eq "Short" && $port_net && ($on_x || $on_y)} {
                incr abutting
                incr markers -1
            }
        }
    }
    set antennas [check_antennas -report_file $antenna_report]
    puts "routing: $markers router markers, $abutting port pins ending on the notch's edge, $antennas antenna violations"
    if {$markers || $antennas} {
        stage_fail "$markers router markers (see $drc_report), $antennas antenna violations (see $antenna_report)"
    }
}

# The load pins that a long wire still leaves over their slew limit after a repair get a buffer of
# their own beside them, which repair_design does not place on a routed net.
proc buffer_far_loads {violators buffer} {
    set nets [dict create]
    foreach violator $violators {
        if {![regexp {^max slew: (\S+)$} $violator -> name]} continue
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} continue
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $nets {
        set xs {}
        set ys {}
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            lassign [[$inst findITerm [get_name [$pin port]]] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        insert_buffer -load_pins $pins -buffer_cell $buffer -location [list [microns $x] [microns $y]] \
            -buffer_name eco_far_load -net_name eco_far_load
    }
    puts "eco: [dict size $nets] nets buffered beside their slew violators: [dict keys $nets]"
}

# a weak gate of the worst paths of one clock that drives a long wire gets a buffer beside it,
# where the library has no stronger twin of the gate
proc buffer_weak_drivers {clock paths min_cap buffer} {
    with_output_to_variable report [list report_checks -path_delay max -corner slow -path_group $clock \
        -group_path_count $paths -endpoint_path_count 1 -fields {cap} -digits 4]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set done {}
    foreach line [split $report \n] {
        if {![regexp {^\s*([\d.]+)\s+[\d.]+\s+[\d.]+\s+[v^] (\S+)/(\w+) \((sg13g2_\w+?)_1\)} $line -> cap name pin base]} continue
        if {$cap < $min_cap || [dict exists $done $name] || [$db findMaster ${base}_2] ne "NULL"} continue
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} continue
        lassign [inst_centre $inst] x y
        set net [[$inst findITerm $pin] getNet]
        insert_buffer -net [$net getName] -buffer_cell $buffer -location [list [microns $x] [microns $y]] \
            -buffer_name eco_drive -net_name eco_drive
        dict set done $name $cap
    }
    puts "eco: [dict size $done] weak drivers of long wires on the worst $clock paths buffered: [dict keys $done]"
    return [dict size $done]
}

# sinks {x y iterm} split at the median of their longer side until each group has at most limit
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lsort -real [lmap sink $sinks { lindex $sink 0 }]]
    set ys [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]]
}

# Buffer tree of one net, built bottom up by splitting its sinks by location: every buffer drives
# at most fanout pins, and a root buffer beside the driver drives the top level. The tree's cells
# and nets are kept from later repair.
proc build_fanout_tree {net buffer root_buffer fanout prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [inst_centre [$iterm getInst]] x y
        lappend sinks [list $x $y $iterm]
    }
    set level 0
    set count 0
    set kept [list $net]
    while {[llength $sinks] > $fanout} {
        set next {}
        set index 0
        foreach group [split_sinks $sinks $fanout] {
            set name ${prefix}_${level}_$index
            set inst [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $branch
                set sum_x [expr {$sum_x + [lindex $sink 0]}]
                set sum_y [expr {$sum_y + [lindex $sink 1]}]
            }
            set x [expr {round($sum_x / [llength $group])}]
            set y [expr {round($sum_y / [llength $group])}]
            [$inst findITerm X] connect $branch
            [$inst findITerm A] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend kept $inst $branch
            lappend next [list $x $y [$inst findITerm A]]
            incr index
            incr count
        }
        set sinks $next
        incr level
    }
    # the driver, a small gate, then sees only the root buffer beside it
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] ${prefix}_root]
    set trunk [odb::dbNet_create $block ${prefix}_root_net]
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $trunk
    }
    [$root findITerm X] connect $trunk
    [$root findITerm A] connect $net
    set driver_location ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver_location [inst_centre [$iterm getInst]] }
    }
    $root setLocation {*}$driver_location
    $root setPlacementStatus PLACED
    lappend kept $root $trunk
    incr count
    foreach object $kept { $object setDoNotTouch 1 }
    puts "tree of [$net getName]: $count $buffer cells in $level levels"
    return $count
}

proc is_buffer_cell {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# The core reset after its synchronizer's test bypass reaches every core register of the level.
# Repair grew it as chains of up to 45 buffers along the spread of revision 2, which left its
# recovery checks the tightest setup paths, so it gets a tree of its own after global placement.
proc build_reset_tree {sync_pattern buffer root_buffer fanout prefix} {
    set block [ord::get_db_block]
    set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $sync_pattern]
    if {[llength $flops] != 1} { stage_fail "expected one reset synchronizer output flop $sync_pattern, found [llength $flops]" }
    set flop [$block findInst [lindex $flops 0]]
    # the test bypass mux, reached through any buffers; a scan output buffer may sit beside it
    set gates {}
    set pending [list [[$flop findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer_cell $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {![is_scan_flop $inst]} {
                lappend gates $inst
            }
        }
    }
    if {[llength $gates] != 1} { stage_fail "reset synchronizer $sync_pattern feeds [llength $gates] gates, expected its bypass alone" }
    set gate [lindex $gates 0]
    set output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    # buffers that earlier steps put on the net go first
    set buffers {}
    set pending [list $output]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer_cell $inst]} continue
            lappend buffers [$inst getName]
            lappend pending [[$inst findITerm X] getNet]
        }
    }
    if {[llength $buffers]} { remove_buffers {*}$buffers }
    set output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    return [build_fanout_tree $output $buffer $root_buffer $fanout $prefix]
}
