proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }

proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# area of the linked netlist in um2: standard cells and blocks apart
proc netlist_area {} {
    set cells 0.0
    set blocks 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set blocks [expr {$blocks + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [dict create cells $cells blocks $blocks]
}

# instances of one master whose names match a role; the count is checked
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != $count} {
        stage_fail "expected $count instances of $master named $pattern, found [llength $found]"
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} { return [string compare [$a getName] [$b getName]] }

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# lower left corner of the placed outline in microns, whatever the orientation
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# ports matching the patterns, in the order given and by bus index within a pattern
proc ports_in_order {patterns} {
    set block [ord::get_db_block]
    set taken {}
    set ordered {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[dict exists $taken $name] || ![string match $pattern $name]} continue
            if {[$bterm getSigType] in {POWER GROUND}} continue
            dict set taken $name 1
            set index -1
            regexp {\[(\d+)\]$} $name -> index
            lappend group [list [regsub {\[\d+\]$} $name ""] $index $name]
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] { lappend ordered [lindex $entry 2] }
    }
    return $ordered
}

# pins of each group in a row along one edge, a gap between groups; returns the coordinate after the last
proc place_pin_groups {edge layer start direction pitch gap groups} {
    set die [[ord::get_db_block] getDieArea]
    set position $start
    foreach group $groups {
        foreach name [ports_in_order $group] {
            switch $edge {
                west  { set location [list [microns [$die xMin]] $position] }
                east  { set location [list [microns [$die xMax]] $position] }
                south { set location [list $position [microns [$die yMin]]] }
                north { set location [list $position [microns [$die yMax]]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            set position [expr {$position + $direction * $pitch}]
        }
        set position [expr {$position + $direction * $gap}]
    }
    return $position
}

proc check_all_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$bterm getName] }
    }
    if {[llength $loose]} { stage_fail "ports without a pin place: [lrange $loose 0 19]" }
}
