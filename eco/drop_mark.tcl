source flow/dipper_pep/setup.tcl
set dir $::env(LEVEL_DIR)
file mkdir $dir/reports
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stage_fail "no instance $name in the start layout" }
    return $inst
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stage_fail "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc eco_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc eco_distance {a b} {
    lassign [inst_centre $a] ax ay
    lassign [inst_centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} continue
        lappend layers [[$shape getTechLayer] getName]
    }
    return [lsort -unique $layers]
}

# the mark's clock is a leaf of the free-running core clock tree, reached through buffers alone
proc eco_free_clock_leaf {net} {
    set stage $net
    while {[set driver [eco_driver $stage]] ne ""} {
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
        set stage [eco_pin_net $driver A]
    }
    return [expr {[$stage getName] eq "core_clk"}]
}

# nets of the change, found through the registers and the macro pins that carry them
set drop_flop [eco_inst {u_events.drop_q$_DFF_PP0_}]
set event_ram [eco_inst u_events.u_events.u_ram]
set drop_net [eco_pin_net $drop_flop D]
set read_enable_net [eco_pin_net $event_ram A_REN]
set data_pin [$event_ram findITerm {A_DIN[7]}]
set old_data_net [eco_pin_net $event_ram {A_DIN[7]}]
set fanout_limit 8

# The spares come from the event queue's group nearest the driver of the macro's read enable, which
# takes one more load, and that is also the group nearest the data pin among those beside the queue.
set read_enable_driver [eco_driver $read_enable_net]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(event_queue|formatter)_(\d+)_0$} [$inst getName] -> unit number]} continue
    set distance [eco_distance $inst $read_enable_driver]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance spare_${unit}_$number] }
}
if {$best eq ""} { stage_fail "no spare group in the event queue" }
set group [lindex $best 1]
set roles {mark_flop sg13g2_sdfrbpq_1 mark_a21oi sg13g2_a21oi_2 mark_inverter sg13g2_inv_2 mark_delay_nand sg13g2_nand2_2
    mark_delay_o21ai sg13g2_o21ai_1 mark_buffer sg13g2_buf_2}
set cells {}
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    foreach {role master} $roles {
        if {[[$inst getMaster] getName] eq $master && ![dict exists $cells $role]} { dict set cells $role $inst }
    }
}
foreach {role master} $roles {
    if {![dict exists $cells $role]} { stage_fail "spare group $group has no free $master" }
}
set mark_flop [dict get $cells mark_flop]
set and_or_gate [dict get $cells mark_a21oi]
set inverter [dict get $cells mark_inverter]
set delay_nand [dict get $cells mark_delay_nand]
set delay_o21ai [dict get $cells mark_delay_o21ai]
set buffer [dict get $cells mark_buffer]

# clock from the nearest free leaf of the core clock tree with room under the fanout limit
set best ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set distance [eco_distance $inst $mark_flop]
    if {$distance > [dbu 100] || ($best ne "" && $distance >= [lindex $best 0])} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [eco_sinks $net] >= $fanout_limit || ![eco_free_clock_leaf $net]} continue
    set best [list $distance $net]
}
if {$best eq ""} { stage_fail "no free core clock leaf within 100 um of [$mark_flop getName] has room for one more register" }
set clock_net [lindex $best 1]

# Reset from the nearest leaf of the core reset tree that has room under the fanout limit, taking one
# whose wiring stays on the ECO's layers where one lies within 200 um. Such a leaf is drawn again
# whole; a branch onto a leaf with upper wiring left two overlapping cuts on a sink's pin.
set best ""
set best_low ""
foreach net [$block getNets] {
    if {![string match core_reset_tree_* [$net getName]]} continue
    set driver [eco_driver $net]
    if {$driver eq "" || [eco_sinks $net] >= $fanout_limit} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "RESET_B"} { set leaf 0 }
    }
    if {!$leaf} continue
    set distance [eco_distance $driver $mark_flop]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    set low [expr {![llength [lsearch -all -inline -not -regexp [eco_wire_layers $net] {^Metal[123]$}]]}]
    if {$low && $distance < [dbu 200] && ($best_low eq "" || $distance < [lindex $best_low 0])} {
        set best_low [list $distance $net]
    }
}
if {$best eq ""} { stage_fail "no leaf of the core reset tree has room for one more register" }
set reset_net [lindex [expr {$best_low ne "" ? $best_low : $best}] 1]
# The register joins the core chain at the nearest link whose wire from one flop to the next
# stays on the layers that the change may use, since that wire is drawn again.
set allowed_layers {Metal1 Metal2 Metal3}
set link ""
set best ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set distance [eco_distance $inst $mark_flop]
    if {$distance > [dbu 100]} continue
    set scan_in [$inst findITerm SCD]
    set net [$scan_in getNet]
    if {$net eq "NULL"} continue
    set driver [eco_driver $net]
    if {$driver eq "" || ![[$driver getMaster] isSequential]} continue
    set extra [lsearch -all -inline -not -exact [lmap layer [eco_wire_layers $net] { expr {$layer in $allowed_layers ? "" : $layer} }] ""]
    if {[llength $extra]} continue
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
}
if {$best eq ""} { stage_fail "no scan link within 100 um of the register stays on [join $allowed_layers {, }]" }
set chain_next [lindex $best 1]
set scan_in_net [eco_pin_net $chain_next SCD]
set scan_enable_net [eco_pin_net $chain_next SCE]

foreach net [list $clock_net $scan_enable_net $read_enable_net $drop_net] {
    if {[eco_sinks $net] >= $fanout_limit} { stage_fail "[$net getName] has [eco_sinks $net] loads, no room for one more" }
}

# A net that gains a pin and has wire above the ECO's layers keeps its wiring and gets a branch from
# its nearest pin to the new pin. Every other net whose pins change is drawn again whole, on the
# ECO's layers.
set extended [lmap net [list $drop_net $read_enable_net $clock_net $reset_net] { $net getName }]
set new_pin [dict create [$drop_net getName] [$and_or_gate getName]/B1 [$read_enable_net getName] [$and_or_gate getName]/A2 \
    [$clock_net getName] [$mark_flop getName]/CLK [$reset_net getName] [$mark_flop getName]/RESET_B]
set rerouted {}
set lost_pin {}
foreach inst [dict values $cells] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend rerouted [[$iterm getNet] getName]
            lappend lost_pin [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
set mark_net [odb::dbNet_create $block u_events.drop_mark_q]
set mark_low_net [odb::dbNet_create $block u_events.drop_mark_low]
set mark_next_net [odb::dbNet_create $block u_events.drop_mark_next]
set mark_data_net [odb::dbNet_create $block u_events.drop_mark_data]
set delay_nets [list [odb::dbNet_create $block u_events.drop_mark_delay_0] [odb::dbNet_create $block u_events.drop_mark_delay_1]]

# next mark = drop | (mark & read enable), the read enable being the inverse of the write
foreach {inst pin net} [list $and_or_gate A1 $mark_net $and_or_gate A2 $read_enable_net $and_or_gate B1 $drop_net \
        $and_or_gate Y $mark_low_net $inverter A $mark_low_net $inverter Y $mark_next_net \
        $mark_flop D $mark_next_net $mark_flop CLK $clock_net \
        $mark_flop RESET_B $reset_net $mark_flop Q $mark_net] {
    [$inst findITerm $pin] connect $net
}

# The data pin's hold needs more than a buffer from a neighbouring flop (28 ps short at the fast
# corner), so the mark passes a nand2 and an o21ai, each with its inputs joined, ahead of the buffer.
lassign $delay_nets first_delay second_delay
foreach {inst pin net} [list $delay_nand A $mark_net $delay_nand B $mark_net $delay_nand Y $first_delay \
        $delay_o21ai A1 $first_delay $delay_o21ai A2 $first_delay $delay_o21ai B1 $first_delay \
        $delay_o21ai Y $second_delay $buffer A $second_delay $buffer X $mark_data_net] {
    [$inst findITerm $pin] connect $net
}

# the mark replaces bit 7 of the merge buffer's word at the event macro
$data_pin disconnect
$data_pin connect $mark_data_net

# stitched into the core chain ahead of the nearest suitable flop; ECO_SCAN_STITCH=0 leaves the
# register off the chains with its scan pins tied, to show that the scan checks catch it
set stitch [expr {![info exists ::env(ECO_SCAN_STITCH)] || $::env(ECO_SCAN_STITCH) ne "0"}]
if {$stitch} {
    [$mark_flop findITerm SCE] connect $scan_enable_net
    [$mark_flop findITerm SCD] connect $scan_in_net
    [$chain_next findITerm SCD] disconnect
    [$chain_next findITerm SCD] connect $mark_net
    lappend rerouted [$scan_in_net getName]
    lappend lost_pin [$scan_in_net getName]
    lappend extended [$scan_enable_net getName]
    dict set new_pin [$scan_enable_net getName] [$mark_flop getName]/SCE
} else {
    set tie [$block findNet ${group}_tie_lo_0_net]
    if {$tie eq "NULL"} { stage_fail "no tie net of spare group $group" }
    [$mark_flop findITerm SCE] connect $tie
    [$mark_flop findITerm SCD] connect $tie
}
lappend rerouted [$mark_net getName] [$mark_low_net getName] [$mark_next_net getName] [$mark_data_net getName] \
    {*}[lmap net $delay_nets { $net getName }] [$old_data_net getName]
lappend lost_pin [$old_data_net getName]
set rerouted [lsort -unique $rerouted]

set kept {}
foreach name $extended {
    if {[llength [lsearch -all -inline -not -regexp [eco_wire_layers [$block findNet $name]] {^Metal[123]$}]]} {
        lappend kept $name
    } else {
        lappend rerouted $name
    }
}
set extended $kept

# the nets drawn again lose their wires here
foreach name $rerouted {
    set net [$block findNet $name]
    set extra [lsearch -all -inline -not -regexp [eco_wire_layers $net] {^Metal[123]$}]
    if {[llength $extra] && [lsearch -exact $lost_pin $name] >= 0} {
        stage_fail "$name loses a pin but has wire on $extra, above the ECO's layers"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set report [open $dir/reports/eco_edit.rpt w]
puts $report "spare group $group"
foreach {role inst} [concat $cells [list chain_next $chain_next]] {
    lassign [inst_centre $inst] x y
    puts $report [format "%-14s %-44s %-18s at %.2f %.2f" $role [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y]]
}
foreach {role net} [list drop $drop_net read_enable $read_enable_net clock $clock_net reset $reset_net \
        scan_enable $scan_enable_net scan_in $scan_in_net old_data $old_data_net] {
    puts $report [format "%-14s %-44s %d loads" $role [$net getName] [eco_sinks $net]]
}
puts $report "scan stitched $stitch"
close $report

set list [open $dir/eco_nets.txt w]
foreach name $rerouted { puts $list "reroute $name" }
foreach name $extended { puts $list "extend $name [dict get $new_pin $name]" }
close $list

# the spares must be those that the hand-off's spare list takes off
set used [lsort [lmap inst [dict values $cells] { $inst getName }]]
set listed [open $::env(ECO_SPARES)]
set expected [lsort [lsearch -all -inline -not [split [string trim [read $listed]] \n] {#*}]]
close $listed
if {$used ne $expected} { stage_fail "spares used ($used) differ from $::env(ECO_SPARES) ($expected)" }
puts "eco: [llength $rerouted] nets drawn again, [llength $extended] extended, spares $used"
write_def $dir/eco_edit.def
