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

# the register that a memory's read data pin drives, directly or through one gate such as a load
# enable's mux; empty if the pin feeds anything else
proc read_register {net macro} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $macro && [$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
        if {[[$load getMTerm] getName] eq "D"} { return $inst }
        return ""
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    if {[llength $outputs] != 1} { return "" }
    set register [lindex [read_register [lindex $outputs 0] $inst] 0]
    return $register
}

# A register is put into the nearest free row position to a pin, among the rows that the pin's x
# crosses, and held there through global placement. Positions taken are kept per row.
set ::pinned_spans [dict create]
set ::pinned_registers {}
proc pin_register {register pin_x pin_y} {
    set width [[$register getMaster] getWidth]
    set candidates {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} continue
        set middle [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
        lappend candidates [list [expr {abs($middle - $pin_y)}] $row]
    }
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 15] {
        set row [lindex $candidate 1]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set name [$row getName]
        set taken [expr {[dict exists $::pinned_spans $name] ? [dict get $::pinned_spans $name] : {}}]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
            set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site + $shift) * $site}]
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
            set free 1
            foreach span $taken {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
            }
            if {!$free} continue
            $register setOrient [$row getOrient]
            $register setLocation $x [$row_box yMin]
            $register setPlacementStatus FIRM
            dict lappend ::pinned_spans $name [list $x [expr {$x + $width}]]
            lappend ::pinned_registers $register
            return 1
        }
    }
    stage_fail "no free row position near ([microns $pin_x], [microns $pin_y]) for [$register getName]"
}

# Registers that take a memory's read data are placed in front of the pin that drives them, since
# the placer pulled them towards their loads, up to 0.9 mm from the pin, and the slow read leaves
# little for wire. A flop is wider than the pin pitch, so each edge uses its two nearest rows.
proc place_read_registers {macros} {
    set count 0
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set register [read_register [$iterm getNet] $macro]
            if {$register eq ""} continue
            set pin [$iterm getBBox]
            pin_register $register [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
            incr count
        }
    }
    puts "read registers: $count placed in front of their memory pins"
    return $count
}

# the registers that drive an output port or take an input port directly, beside the port's pin
proc place_port_registers {patterns} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set wanted 1 } }
        if {!$wanted} continue
        set register ""
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential]} continue
            set pin_name [[$iterm getMTerm] getName]
            if {([$bterm getIoType] eq "OUTPUT" && $pin_name eq "Q") || ([$bterm getIoType] eq "INPUT" && $pin_name eq "D")} {
                set register $inst
            }
        }
        if {$register eq ""} { stage_fail "port $name has no register of its own" }
        set box [$bterm getBBox]
        pin_register $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    puts "port registers: $count placed beside their pins"
    return $count
}

# pinned registers may move again in later repairs
proc release_pinned_registers {} {
    foreach register $::pinned_registers { $register setPlacementStatus PLACED }
}
