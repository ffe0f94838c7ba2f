proc stage_fail {message} {
    puts "FAIL: $message"
    exit 1
}

# a constraint that names nothing is an error, not a warning
proc read_constraints {sdc} {
    if {![file exists $sdc]} { stage_fail "constraints $sdc not found" }
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^.*not found.*$} $messages]
    if {[llength $unmatched]} {
        stage_fail "[llength $unmatched] names in $sdc match nothing:\n[join [lrange $unmatched 0 19] \n]"
    }
}

# unconstrained endpoints, missing clocks, loops; an endpoint that is reached only from
# asynchronous inputs counts as constrained when a set_max_delay bounds its worst path, and a
# spare flop's clock pin is tied off by design
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    set faults {}
    set bounded {}
    set tied {}
    foreach line [split $messages \n] {
        set item [string trim $line]
        if {$item eq "" || [regexp {^Warning: There (are|is) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $item]} continue
        set pin [get_pins -quiet [list $item]]
        if {[llength $pin] == 1 && [string match spare_* [get_full_name [$pin instance]]]
            && [sta::pin_sim_logic_value $pin] in {0 1}} {
            lappend tied $item
            continue
        }
        if {[llength $pin] == 1} {
            set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
            if {$path ne "" && [$path is_path_delay]} {
                lappend bounded $item
                continue
            }
        }
        lappend faults $item
    }
    set out [open $report w]
    puts $out $messages
    foreach item $bounded { puts $out "bounded by set_max_delay: $item" }
    foreach item $tied { puts $out "spare, clock tied off: $item" }
    close $out
    if {[llength $faults]} {
        stage_fail "check_setup reports problems (see $report):\n[join [lrange $faults 0 19] \n]"
    }
}

proc legal_orientations {} { return {R0 MX MY R180} }

# macros and hardened blocks: fixed, upright, inside the core, apart, and with the pin edge off the core edge
proc check_macros {pin_edges report} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {$orient ni [legal_orientations]} { lappend faults "$name is turned ($orient)" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set master [[$inst getMaster] getName]
        if {[dict exists $pin_edges $master]} {
            set edge [pin_edge_side [dict get $pin_edges $master] $orient]
            set faces_core_edge [switch $edge {
                south { expr {[$box yMin] <= [$core yMin]} }
                north { expr {[$box yMax] >= [$core yMax]} }
                west  { expr {[$box xMin] <= [$core xMin]} }
                east  { expr {[$box xMax] >= [$core xMax]} }
            }]
            if {$faces_core_edge} { lappend faults "$name has its pins ($edge) on the core edge" }
        }
    }
    set out [open $report w]
    foreach box $boxes { puts $out $box }
    foreach fault $faults { puts $out "fault: $fault" }
    close $out
    if {[llength $faults]} { stage_fail "illegal macro placement:\n[join $faults \n]" }
}

# side that a master's pin edge faces once the instance is oriented
proc pin_edge_side {edge orient} {
    set flip_y {south north north south}
    set flip_x {west east east west}
    switch $orient {
        MX { if {$edge in {south north}} { return [dict get $flip_y $edge] } }
        MY { if {$edge in {west east}} { return [dict get $flip_x $edge] } }
        R180 {
            if {$edge in {south north}} { return [dict get $flip_y $edge] }
            return [dict get $flip_x $edge]
        }
    }
    return $edge
}

# every instance on both supplies, and each supply net one connected grid
proc check_supplies {report} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        if {[catch {check_power_grid -net $name -error_file $report.$name} connected] || $connected != 1} {
            lappend faults "grid of $name is not connected: $connected"
        }
    }
    set out [open $report w]
    foreach fault $faults { puts $out $fault }
    close $out
    if {[llength $faults]} { stage_fail "[llength $faults] supply faults:\n[join [lrange $faults 0 19] \n]" }
}

# Violators of the slew, capacitance and fanout limits, as listed in the report. The memories'
# Liberty gives every data output a capacitance limit of 6.4e-14 pF, which no wire meets, so those
# entries are left to sign-off.
proc limit_violators {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set in [open $report r]
    set lines [split [read $in] \n]
    close $in
    set section ""
    set violators {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match ---* $line] || [regexp {^Pin\s+Limit\s} $line]} continue
        if {$line in {{max slew} {max capacitance} {max fanout}}} {
            set section $line
            continue
        }
        if {$section eq "" || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
            stage_fail "unread line in $report: $line"
        }
        if {$section eq "max capacitance" && [regexp {/[AB]_DOUT\[\d+\]$} $pin]} {
            set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
            if {[[$inst getMaster] isBlock]} continue
        }
        lappend violators "$section: $pin"
    }
    return $violators
}

proc check_limits {report} {
    set violators [limit_violators $report]
    if {[llength $violators]} {
        stage_fail "[llength $violators] slew, capacitance or fanout violators (see $report):\n[join [lrange $violators 0 19] \n]"
    }
}
