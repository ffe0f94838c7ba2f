source flow/dipper_pep/setup.tcl
set dir $::env(LEVEL_DIR)
set pass $::env(ECO_ROUTE_PASS)
read_def $dir/$::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

proc eco_iterm {name} {
    set at [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$at - 1}]]]
    if {$inst eq "NULL"} { stage_fail "no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
    if {$iterm eq "NULL"} { stage_fail "no pin $name" }
    return $iterm
}

proc eco_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}]
}

# Pass "branches": a net that keeps its wiring gets a branch, routed as a net of its own from the
# nearest pin of the net, its driver's included, to its new pin. Pass "rerouted": the cleared nets are drawn again.
set list [open $dir/eco_nets.txt]
set touched {}
set branches {}
foreach line [split [string trim [read $list]] \n] {
    set fields [split $line " "]
    lassign $fields kind name pin
    if {!($kind eq "reroute" && [llength $fields] == 2) && !($kind eq "extend" && [llength $fields] == 3)} {
        stage_fail "eco_nets.txt: line not understood: $line"
    }
    if {$pass eq "rerouted" && $kind eq "reroute"} { lappend touched $name }
    if {$pass ne "branches" || $kind ne "extend"} continue

    set net [$block findNet $name]
    set target [eco_iterm $pin]
    if {[$target getNet] ne $net} { stage_fail "$pin is not on $name" }
    # pins of the net to start the branch from, nearest first
    set hops {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $target || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend hops [list [eco_distance $iterm $target] $iterm]
    }
    if {![llength $hops]} { stage_fail "$name has no cell pin to branch from" }
    set branch [odb::dbNet_create $block eco_branch_[expr {[llength $branches] / 3}]]
    $target disconnect
    $target connect $branch
    lappend touched [$branch getName]
    lappend branches [$branch getName] $name [lmap entry [lsort -integer -index 0 $hops] { lindex $entry 1 }]
}
close $list

# The router moves neighbouring nets and clock trunks on a routed database, whatever their wire
# type, so every other net is held as special wiring with its shapes as they are.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set specials {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} continue
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    dict set specials [$net getName] $special
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
}
puts "eco: pass $pass, $held nets held as special wiring with $shapes shapes, [llength $touched] nets to route"

# A cut of the branch that nears a cut of its net on the starting pin without being that cut
# breaks the cut rules once both are one net again.
proc eco_branch_fault {branch kept} {
    set wire [$branch getWire]
    if {$wire eq "NULL"} { return "no wire" }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![$shape isVia]} continue
        lassign [$shape getViaXY] x y
        foreach entry $kept {
            if {[lindex $entry 0] ne "via"} continue
            lassign [lrange $entry 2 3] other_x other_y
            if {($x != $other_x || $y != $other_y) && abs($x - $other_x) < [dbu 0.5] && abs($y - $other_y) < [dbu 0.5]} {
                return "a cut beside the net's own at [microns $x] [microns $y]"
            }
        }
    }
    return ""
}

proc eco_route {} {
    global_route -verbose
    detailed_route -output_drc $::dir/reports/eco_route_$::pass.drc.rpt -verbose 1
}

# the new wiring on the lower metals only, so that the upper masks keep their 2.0 content
set_routing_layers -signal $::env(ECO_LAYERS)
if {$pass eq "rerouted"} {
    eco_route
} else {
    # One branch at a time, each with its own net's wiring on the starting pin let go, so that it
    # can reach the pin, while the other branches and every other net's wiring stay in its way. A
    # branch that puts a cut beside the net's own is drawn again from the next pin. A branch can
    # also come apart from its net in extraction (one that ran along its net's Metal2 into the net's
    # cut did), so the finish step checks that every changed net is extracted whole.
    foreach {branch name hops} $branches { [$block findNet $branch] setSpecial }
    foreach {branch name hops} $branches {
        set branch_net [$block findNet $branch]
        set net [$block findNet $name]
        $branch_net clearSpecial
        set done 0
        foreach hop $hops {
            set pin_box [$hop getBBox]
            $hop disconnect
            $hop connect $branch_net
            set kept {}
            foreach box [[dict get $specials $name] getWires] {
                if {[$box xMin] >= [$pin_box xMax] || [$box xMax] <= [$pin_box xMin] ||
                        [$box yMin] >= [$pin_box yMax] || [$box yMax] <= [$pin_box yMin]} continue
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lappend kept [list via $via {*}[$box getViaXY]]
                } else {
                    lappend kept [list wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                odb::dbSBox_destroy $box
            }
            eco_route
            foreach entry $kept { odb::dbSBox_create [dict get $specials $name] {*}[lrange $entry 1 end] NONE }
            set fault [eco_branch_fault $branch_net $kept]
            puts "eco: branch $branch of $name from [[$hop getInst] getName]/[[$hop getMTerm] getName]: [expr {$fault eq "" ? "routed" : $fault}]"
            $hop disconnect
            $hop connect $net
            if {$fault eq ""} {
                set done 1
                break
            }
            odb::dbWire_destroy [$branch_net getWire]
        }
        if {!$done} { stage_fail "no branch of $name ends cleanly on any of its pins" }
        $branch_net setSpecial
    }
    foreach {branch name hops} $branches { [$block findNet $branch] clearSpecial }
}

# only the changed nets' wiring leaves this session
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
set file [open $dir/eco_branches_$pass.txt w]
foreach {branch name hops} $branches { puts $file "$branch $name" }
close $file
write_def $dir/$::env(ECO_ROUTE_OUTPUT)
