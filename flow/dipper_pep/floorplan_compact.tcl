source flow/dipper_pep/setup.tcl
open_stage $design "" $signal_layers

set lanes [find_macros $partition u_lane* 4]
lassign $lanes lane0 lane1 lane2 lane3
lassign [macro_size $lane0] partition_width partition_height
set coefficients [find_macros $coefficient_sram $coefficient_pattern 6]
set template [find_macros $template_sram $template_pattern 1]
set events [find_macros $event_sram $event_pattern 1]
lassign [macro_size [lindex $coefficients 0]] sram_width coefficient_height
set template_height [lindex [macro_size $template] 1]
set event_height [lindex [macro_size $events] 1]

set margin_x [expr {42 * $site_width}]
set margin_y [expr {5 * $row_height}]
set channel [expr {7 * $row_height}]
set clearance 30.24
set halo 10.0
set face_channel 60.48
set back_gap 20.16
set notch_channel 60.48

# Macro plan of the compact outline, built round the fitter, which copies a coefficient set from all
# six coefficient macros at once. The arm between u_lane1 and u_lane0 is only 885 um wide, so it
# holds one column of face-to-face pairs (MX under R0) on its east side, with the rows beside
# u_lane1's interface edge to its west: the first coefficient pair at the foot, the template (MX)
# facing the event memory (R0) above it, and the second pair at the top, a channel short of the
# notch, whose edge holds the event stream's pins. Three pairs and the template and event group
# do not fit under the notch in one column, so the third pair stands at the east end of the bay
# above u_lane0, level with the second, with the fitter's rows between them. The die height is
# the one at which this corner and the west stack of three partitions come out equal.
proc plan_macros {width height} {
    global margin_x margin_y partition_width partition_height clearance halo face_channel back_gap notch_channel
    global sram_width coefficient_height template_height event_height
    set arm_x0 [expr {$margin_x + $partition_width + $clearance}]
    set arm_x1 [expr {$width - $margin_x - $partition_width - $clearance}]
    if {$arm_x1 - $arm_x0 < $sram_width} { return "" }
    set column_x [expr {floor(($arm_x1 - $sram_width) / 0.48) * 0.48}]
    set column_top [expr {$height / 2 - $margin_y - $halo}]
    set bay_y [expr {$margin_y + $partition_height + $clearance}]
    set pair_height [expr {2 * $coefficient_height + $face_channel}]

    set upper_y [expr {$column_top - $notch_channel - $pair_height}]
    set lower_y [expr {$margin_y + $halo}]
    set middle_y [expr {$lower_y + $pair_height + $back_gap}]
    set middle_top [expr {$middle_y + $template_height + $face_channel + $event_height}]
    if {$middle_top + $back_gap > $upper_y} { return "" }
    set east_x [expr {floor(($width - $margin_x - $halo - $sram_width) / 0.48) * 0.48}]
    if {$east_x < $column_x + $sram_width + $clearance} { return "" }

    set plan {}
    lappend plan [list coefficient 0 $column_x $lower_y MX]
    lappend plan [list coefficient 1 $column_x [expr {$lower_y + $coefficient_height + $face_channel}] R0]
    lappend plan [list coefficient 2 $column_x $upper_y MX]
    lappend plan [list coefficient 3 $column_x [expr {$upper_y + $coefficient_height + $face_channel}] R0]
    lappend plan [list coefficient 4 $east_x $bay_y MX]
    lappend plan [list coefficient 5 $east_x [expr {$bay_y + $coefficient_height + $face_channel}] R0]
    lappend plan [list template 0 $column_x $middle_y MX]
    lappend plan [list event 0 $column_x [expr {$middle_y + $template_height + $face_channel}] R0]
    return $plan
}

# A box and its halo must stay out of the notch's core inset: one that reaches right of the notch's
# west edge must end below its south edge.
proc clear_of_notch {width height x0 y0 x1 y1} {
    global margin_x margin_y halo
    set notch_x [expr {$width / 2 - $margin_x}]
    set notch_y [expr {$height / 2 - $margin_y}]
    return [expr {$x1 + $halo <= $notch_x || $y1 + $halo <= $notch_y}]
}

proc notched_outline {width height inset_x inset_y} {
    set x0 $inset_x
    set y0 $inset_y
    set x1 [expr {$width - $inset_x}]
    set y1 [expr {$height - $inset_y}]
    set notch_x [expr {$width / 2 - $inset_x}]
    set notch_y [expr {$height / 2 - $inset_y}]
    return [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
}

proc polygon_area {points} {
    set sum 0.0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set sum [expr {$sum + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
            - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
    }
    return [expr {abs($sum) / 2}]
}

# Compact outline: the height is set by the west stack of three partitions and their channels, and
# equally by the southeast corner (u_lane0, clearance, the third coefficient pair, halo). The width
# holds two partitions, their clearances and the arm's column of coefficient pairs with 100 um of
# rows beside u_lane1, within the die area goal of 8,801,872 um2.
set die_width 2937.60
set die_height 2948.40
set area [netlist_area]
set partition_area [expr {4 * $partition_width * $partition_height}]
set own_area [expr {[dict get $area cells] + [dict get $area blocks] - $partition_area}]
set channel_area [expr {2 * $channel * $partition_width}]
set core [notched_outline $die_width $die_height $margin_x $margin_y]
set free [expr {[polygon_area $core] - $partition_area - $channel_area}]
set plan [plan_macros $die_width $die_height]
if {$plan eq ""} { stage_fail "the outline does not hold the macro plan" }
set heights [dict create coefficient $coefficient_height template $template_height event $event_height]
foreach item $plan {
    lassign $item role index x y orient
    set top [expr {$y + [dict get $heights $role]}]
    if {![clear_of_notch $die_width $die_height $x $y [expr {$x + $sram_width}] $top]} {
        stage_fail [format "%s macro %d at (%.2f, %.2f) to (%.2f, %.2f) reaches into the notch" \
            $role $index $x $y [expr {$x + $sram_width}] $top]
    }
}
set stack_top [expr {$margin_y + 3 * $partition_height + 2 * $channel}]
if {![clear_of_notch $die_width $die_height $margin_x $margin_y [expr {$margin_x + $partition_width}] $stack_top]} {
    stage_fail "u_lane3 reaches into the notch"
}
puts [format "outline: own cells %.0f um2, own macros %.0f um2, partitions %.0f um2, die %.2f x %.2f um, notch %.2f x %.2f um, own utilization %.3f" \
    [dict get $area cells] [expr {[dict get $area blocks] - $partition_area}] $partition_area \
    $die_width $die_height [expr {$die_width / 2}] [expr {$die_height / 2}] [expr {$own_area / $free}]]

initialize_floorplan -site $site -die_area [notched_outline $die_width $die_height 0 0] -core_area $core
make_level_tracks
set_routing_layers -signal $signal_layers
odb::dbDoubleProperty_create [ord::get_db_block] core_area_um2 [polygon_area $core]
odb::dbDoubleProperty_create [ord::get_db_block] channel_area_um2 $channel_area

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]

# partitions: u_lane1 in the southwest corner, u_lane2 and u_lane3 above it, u_lane0 mirrored in
# the southeast corner so that its interface edge faces the arm
place_fixed $lane1 $core_x0 $core_y0 R0
place_fixed $lane2 $core_x0 [expr {$core_y0 + $partition_height + $channel}] R0
place_fixed $lane3 $core_x0 [expr {$core_y0 + 2 * ($partition_height + $channel)}] R0
place_fixed $lane0 [expr {$core_x1 - $partition_width}] $core_y0 MY

foreach item $plan {
    lassign $item role index x y orient
    switch $role {
        coefficient { set inst [lindex $coefficients $index] }
        template { set inst $template }
        event { set inst $events }
    }
    place_fixed $inst $x $y $orient
}

# rows stop short of partitions and memories; memories also keep a placement halo
cut_rows -halo_width_x $halo -halo_width_y $halo
set block [ord::get_db_block]
foreach macro [concat $coefficients $template $events] {
    set box [$macro getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# pins: each lane beside its partition's lane corner (west edge for lanes 2 and 3, south edge
# for lanes 0 and 1), the core clock at the notch's inner corner, the event stream along the
# notch's south-facing edge and the ring and test ports up its west-facing edge
set die_x1 $die_width
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
proc lane_ports {lane} { return [ports_in_order [list lane${lane}_clk lane${lane}_rst_n lane${lane}_frame lane${lane}_data*]] }

foreach lane {2 3} {
    set inst [set lane$lane]
    set origin_y [microns [[$inst getBBox] yMin]]
    foreach name [lane_ports $lane] {
        set partition_pin [string map [list lane${lane}_ lane_] $name]
        set pin_box [[[$inst getMaster] findMTerm $partition_pin] getBBox]
        set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        place_pin -pin_name $name -layer Metal3 -location [list 0 [expr {$origin_y + $pin_y}]] -force_to_die_boundary
    }
}
set lane_pin_pitch [expr {2 * $site_width}]
foreach lane {1 0} start [list [expr {4 * $site_width}] [expr {$die_x1 - 4 * $site_width}]] step [list 1 -1] {
    set position $start
    foreach name [lane_ports $lane] {
        place_pin -pin_name $name -layer Metal2 -location [list $position 0] -force_to_die_boundary
        set position [expr {$position + $step * $lane_pin_pitch}]
    }
}

# a pin is centred on its location, and -force_to_die_boundary knows only the die's bounding
# box, so pins on the notch's edges are set in by half their length to keep them out of the notch
set pin_inset 0.36
set pitch [expr {4 * $site_width}]
set notch_pin_y [expr {$notch_y - $pin_inset}]
place_pin -pin_name core_clk -layer Metal2 -location [list [expr {$notch_x + 10 * $site_width}] $notch_pin_y]
place_pin -pin_name core_rst_n -layer Metal2 -location [list [expr {$notch_x + 20 * $site_width}] $notch_pin_y]
set position [expr {$notch_x + 40 * $site_width}]
foreach name [ports_in_order {evt_valid evt_ready evt_data*}] {
    place_pin -pin_name $name -layer Metal2 -location [list $position $notch_pin_y]
    set position [expr {$position + $pitch}]
}
set position [expr {$notch_y + 20 * 0.42}]
foreach name [ports_in_order {ring_clk ring_rst_n ring_din* ring_dout* scan_en test_mode scan_in* scan_out*}] {
    place_pin -pin_name $name -layer Metal3 -location [list [expr {$notch_x - $pin_inset}] $position]
    set position [expr {$position + 6 * 0.42}]
}
check_all_pins_placed

swap_scan_flops scan_en

source flow/dipper_pep/pdn.tcl

check_macros [dict create $coefficient_sram south $template_sram south $event_sram south] \
    $::env(LEVEL_DIR)/reports/2_floorplan.macros
write_stage_summary 2_floorplan $::env(LEVEL_DIR)/reports/2_floorplan.summary \
    [dict create die_width [format %.2f $die_width] die_height [format %.2f $die_height] planned_utilization [format %.3f [expr {$own_area / $free}]]] \
    $partition
close_stage 2_floorplan
