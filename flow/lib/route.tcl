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
