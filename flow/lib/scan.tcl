set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { stage_fail "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# each plain flop becomes its scan twin under the same name; scan enable is joined at once
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $::scan_twins [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$inst findITerm SCE] eq "NULL" && ![$master isBlock]} { incr plain }
    }
    puts "scan: $swapped flops swapped to their scan twins, $plain sequential cells without scan left"
    return $swapped
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through horizontal strips, west to east and back
proc serpentine_order {insts strip} {
    set strip_dbu [dbu $strip]
    set keyed {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set row [expr {$y / $strip_dbu}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
    return $ordered
}

# a chain must not end on the first stage of a synchronizer, which would load its
# metastable node with the scan output
proc move_sync_from_end {flops pattern} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $flops $index] getName]]} break
    }
    if {$index < 0} { stage_fail "every flop of a chain is a synchronizer's first stage" }
    if {$index == $last} { return $flops }
    set keeper [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    return [linsert $flops end $keeper]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# the RTL ties scan outputs low: the tie goes and a buffer drives the port from the chain
proc drive_scan_output {port from_net buffer} {
    set block [ord::get_db_block]
    set out_net [port_net $port]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { incr used }
            }
            if {!$used} { odb::dbInst_destroy $driver }
        }
    }
    set name "scan_out_buffer_[regsub -all {[\[\]]} $port _]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    [$inst findITerm A] connect $from_net
    [$inst findITerm X] connect $out_net
    return $inst
}

# chains: list of {index clock}; chains of one clock share its flops by location
proc stitch_scan_chains {chains in_bus out_bus strip sync_pattern buffer report} {
    set by_clock {}
    foreach chain $chains {
        lassign $chain index clock
        dict lappend by_clock $clock $index
    }
    set seen {}
    set out [open $report w]
    puts $out "chain clock length first last"
    dict for {clock indexes} $by_clock {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![is_scan_flop $inst]} continue
            if {[dict exists $seen [$inst getName]]} { stage_fail "[$inst getName] has two scan clocks" }
            dict set seen [$inst getName] $clock
            lappend flops $inst
        }
        if {![llength $flops]} { stage_fail "clock $clock reaches no scan flop" }
        set flops [serpentine_order $flops $strip]
        set count [llength $indexes]
        set total [llength $flops]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $total / $count}]
            set last [expr {($part + 1) * $total / $count - 1}]
            set members [move_sync_from_end [lrange $flops $first $last] $sync_pattern]
            set index [lindex $indexes $part]
            set previous [port_net "$in_bus\[$index\]"]
            foreach flop $members {
                [$flop findITerm SCD] connect $previous
                set previous [output_net $flop Q]
            }
            drive_scan_output "$out_bus\[$index\]" $previous $buffer
            puts $out [format "%d %s %d %s %s" $index $clock [llength $members] \
                [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }

    # every scan flop belongs to exactly one chain
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst] && ![dict exists $seen [$inst getName]]} { lappend loose [$inst getName] }
    }
    close $out
    if {[llength $loose]} { stage_fail "[llength $loose] scan flops on no chain clock: [lrange $loose 0 9]" }
    puts "scan: [dict size $seen] flops on [llength $chains] chains"
}
