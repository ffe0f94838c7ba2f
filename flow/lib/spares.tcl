# control units that take spare groups, by level; a pattern with a leading minus takes
# instances out again
set spare_units {
    pep_lane {
        trigger      {u_trigger.*}
        slot_manager {u_slots.*}
        counters     {u_counters.*}
        ring_node    {u_registers.u_node.*}
    }
    dipper_pep {
        deskew         {u_deskew.*}
        arbiter        {u_fitters.u_arbiter.*}
        fitter_control {u_fitters.g_fitter*.u_engine.* -*.u_mac_* -*.u_scaler.* -*.coefficient*}
        event_queue    {u_events.merge_* u_events.head_q* u_events.tail_q* u_events.drop* u_events.sent_q*}
        formatter      {u_events.read_pending_q* u_events.data_* u_events.skid_* u_events.outstanding_q*
                        u_events.ready_q* u_events.evt_*}
        ring_node      {u_regs.u_node.*}
    }
}

# one group is the head of this list, cut to the group's size
set spare_recipe {
    sg13g2_sdfrbpq_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_a21oi_2 sg13g2_o21ai_1
    sg13g2_xor2_1 sg13g2_mux2_2 sg13g2_sdfrbpq_1 sg13g2_buf_2 sg13g2_and2_2 sg13g2_or2_2
}
set spare_fraction 0.01
set spare_group_size 10
set spare_line_width 30.0
set spare_tie_fanout 8

# standard cells as the stage summary counts them
proc level_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        incr count
    }
    return $count
}

proc unit_members {patterns} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set name [$inst getName]
        set keep 0
        foreach pattern $patterns {
            if {[string index $pattern 0] eq "-"} {
                if {[string match [string range $pattern 1 end] $name]} { set keep 0; break }
            } elseif {[string match $pattern $name]} {
                set keep 1
            }
        }
        if {$keep} { lappend members $inst }
    }
    return $members
}

# the longer side of a unit is cut into slices of equal membership, one for each group
proc unit_slices {members count} {
    set keyed {}
    foreach inst $members { lappend keyed [concat [inst_centre $inst] [list $inst]] }
    set xs [lmap entry $keyed { lindex $entry 0 }]
    set ys [lmap entry $keyed { lindex $entry 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed]
    set total [llength $keyed]
    set slices {}
    for {set part 0} {$part < $count} {incr part} {
        lappend slices [lrange $keyed [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    }
    return $slices
}

# the member nearest the centroid of a slice marks a spot that the placer already uses for logic
proc slice_anchor {slice} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $slice {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set x [expr {$sum_x / [llength $slice]}]
    set y [expr {$sum_y / [llength $slice]}]
    set best ""
    foreach entry $slice {
        set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $entry 0] [lindex $entry 1]] }
    }
    return [lrange $best 1 2]
}

# groups of each unit in proportion to its members, at least one each
proc spare_group_counts {sizes groups} {
    set counts {}
    set total [tcl::mathop::+ {*}[dict values $sizes]]
    set left [expr {$groups - [dict size $sizes]}]
    set shares {}
    dict for {unit size} $sizes {
        set share [expr {double($left) * $size / $total}]
        dict set counts $unit [expr {1 + int($share)}]
        lappend shares [list [expr {$share - int($share)}] $unit]
    }
    set given [tcl::mathop::+ {*}[dict values $counts]]
    foreach entry [lsort -real -decreasing -index 0 $shares] {
        if {$given >= $groups} break
        dict incr counts [lindex $entry 1]
        incr given
    }
    return $counts
}

proc spare_inst {master_name name x y orient} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { stage_fail "no cell $master_name for the spares" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { stage_fail "spare $name exists already" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# cells of a group in short lines round the anchor, the rows taken alternately above and below;
# the legalizer moves them to free sites nearby
proc spare_spots {masters anchor} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set height [$site getHeight]
    set site_width [$site getWidth]
    set orients {}
    foreach row [$block getRows] { dict set orients [lindex [$row getOrigin] 1] [$row getOrient] }
    set first_row [tcl::mathfunc::min {*}[dict keys $orients]]
    set last_row [tcl::mathfunc::max {*}[dict keys $orients]]
    set line [dbu $::spare_line_width]
    lassign $anchor anchor_x anchor_y
    set base_x [expr {$anchor_x - $line / 2}]
    set base_y [expr {$first_row + int(floor(double($anchor_y - $first_row) / $height)) * $height}]
    set spots {}
    set x $base_x
    set step 0
    foreach master_name $masters {
        set width [[[ord::get_db] findMaster $master_name] getWidth]
        if {$x > $base_x && $x + $width > $base_x + $line} {
            set x $base_x
            incr step
        }
        set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        set y [expr {min(max($base_y + $offset * $height, $first_row), $last_row)}]
        set snapped [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set snapped [expr {min(max($snapped, [$core xMin]), [$core xMax] - $width)}]
        set orient [expr {[dict exists $orients $y] ? [dict get $orients $y] : "R0"}]
        lappend spots [list $snapped $y $orient]
        set x [expr {$x + $width}]
    }
    return $spots
}

# tie cells for the inputs that a group ties low and high, each within the library's fanout limit
proc spare_ties {masters} {
    set low 0
    set high 0
    foreach master_name $masters {
        foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] eq "RESET_B"} { incr high } else { incr low }
        }
    }
    set fanout $::spare_tie_fanout
    return [concat [lrepeat [expr {($low + $fanout - 1) / $fanout}] sg13g2_tielo] \
        [lrepeat [expr {($high + $fanout - 1) / $fanout}] sg13g2_tiehi]]
}

# A flop's clock is tied low so that it joins no clock tree, and its reset high. Flops stay
# free of dont_touch, which would stop the clock tree builder.
proc place_spare_group {prefix masters anchor} {
    set block [ord::get_db_block]
    set ties [spare_ties $masters]
    set spots [spare_spots [concat $masters $ties] $anchor]
    set pins {lo {} hi {}}
    set gates {}
    set flops {}
    set index 0
    foreach master_name $masters spot [lrange $spots 0 [llength $masters]-1] {
        set inst [spare_inst $master_name ${prefix}_$index {*}$spot]
        incr index
        if {[[$inst getMaster] isSequential]} { lappend flops $inst } else { lappend gates $inst }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            dict lappend pins [expr {[$mterm getName] eq "RESET_B" ? "hi" : "lo"}] $iterm
        }
    }

    set tie_cells {}
    set counts {lo 0 hi 0}
    foreach master_name $ties spot [lrange $spots [llength $masters] end] {
        set level [expr {$master_name eq "sg13g2_tielo" ? "lo" : "hi"}]
        set part [dict get $counts $level]
        dict incr counts $level
        set inst [spare_inst $master_name ${prefix}_tie_${level}_$part {*}$spot]
        set net [odb::dbNet_create $block ${prefix}_tie_${level}_${part}_net]
        [$inst findITerm [expr {$level eq "lo" ? "L_LO" : "L_HI"}]] connect $net
        set first [expr {$part * $::spare_tie_fanout}]
        foreach iterm [lrange [dict get $pins $level] $first [expr {$first + $::spare_tie_fanout - 1}]] { $iterm connect $net }
        lappend tie_cells $inst
    }

    foreach inst [concat $gates $tie_cells] { $inst setDoNotTouch 1 }
    return [list [llength $gates] [llength $flops] [llength $tie_cells]]
}

# spare groups over the control units of a design, sized from its cell count
proc place_spare_groups {design} {
    if {![dict exists $::spare_units $design]} { stage_fail "no spare units listed for $design" }
    set units [dict get $::spare_units $design]
    set cells [level_cell_count]
    set spares [expr {round($::spare_fraction * $cells)}]
    set groups [expr {max([dict size $units], round(double($spares) / $::spare_group_size))}]

    set members {}
    set sizes {}
    dict for {unit patterns} $units {
        set found [unit_members $patterns]
        if {![llength $found]} { stage_fail "spare unit $unit: no placed instance matches $patterns" }
        dict set members $unit $found
        dict set sizes $unit [llength $found]
    }
    set counts [spare_group_counts $sizes $groups]

    set made {0 0 0}
    set group 0
    dict for {unit found} $members {
        set number 0
        foreach slice [unit_slices $found [dict get $counts $unit]] {
            set size [expr {$spares / $groups + ($group < $spares % $groups)}]
            set masters [lrange [lrepeat [expr {$size / [llength $::spare_recipe] + 1}] {*}$::spare_recipe] 0 [expr {$size - 1}]]
            set anchor [slice_anchor $slice]
            set figures [place_spare_group spare_${unit}_$number $masters $anchor]
            set made [lmap total $made figure $figures { expr {$total + $figure} }]
            puts [format "spares: %s group %d, %d gates and %d flops at (%.1f %.1f), %d members" $unit $number \
                [lindex $figures 0] [lindex $figures 1] [microns [lindex $anchor 0]] [microns [lindex $anchor 1]] \
                [llength $slice]]
            incr number
            incr group
        }
    }
    global_connect
    lassign $made gates flops ties
    puts [format "spares: %d gates and %d flops in %d groups over %d units, %.2f%% of %d cells, with %d tie cells" \
        $gates $flops $groups [dict size $units] [expr {100.0 * ($gates + $flops) / $cells}] $cells $ties]
    return [expr {$gates + $flops}]
}
