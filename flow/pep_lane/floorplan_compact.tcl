source flow/pep_lane/setup.tcl
open_stage $design "" $signal_layers

# Compact outline, at most 929,699 um2 of die. Its height is the one at which the top's west stack
# of three partitions and its southeast corner (u_lane0 under the third coefficient pair) need
# the same die height, which gives the smallest top for this partition area.
set core_width 956.64
set core_height 937.44
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set area [netlist_area]
set utilization [expr {([dict get $area cells] + [dict get $area blocks]) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
    [dict get $area cells] [dict get $area blocks] $core_width $core_height $die_width $die_height $utilization]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_level_tracks
set_routing_layers -signal $signal_layers

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]

# Macros in three rows, all pins facing south or north into a band of logic. The pixel-state
# pair faces across the trigger band in the south (MX under R0), since every word reads both
# halves of its tone's state. The window macro stands on the north edge (R0) over the slot band.
# At this width a window macro inside the trigger band would cover most of the pixel-state
# macros' width and cut the band in two. The trigger band is the taller, so that the whole
# trigger pipeline fits between the pixel-state pins; at 240 um a third of it was placed in the
# slot band, and its stage registers climbed past the middle macro every cycle.
set capture_width 165.12
set halo 10.0
set trigger_band 280.56

lassign [find_macros $sram $pixel_state_pattern 2] pixel_north pixel_south
set window [find_macros $sram $window_pattern 1]
lassign [macro_size $pixel_north] sram_width sram_height

set macro_x [snap_up [expr {$core_x0 + $capture_width}] $site_width]
set pixel_north_y [expr {ceil(($core_y0 + $sram_height + $trigger_band) / $row_height) * $row_height}]
set window_y [expr {floor(($core_y1 - $sram_height) / $row_height) * $row_height}]
place_fixed $pixel_south $macro_x $core_y0 MX
place_fixed $pixel_north $macro_x $pixel_north_y R0
place_fixed $window $macro_x $window_y R0
if {$macro_x + $sram_width + $halo > $core_x1} { stage_fail "the macros leave no column on the east side" }
if {$pixel_north_y + $sram_height + 2 * $halo > $window_y} { stage_fail "no slot band between the pixel-state and window macros" }

# rows stop short of each macro; the blockage keeps global placement out of the same halo
cut_rows -halo_width_x $halo -halo_width_y $halo
set block [ord::get_db_block]
foreach macro [list $pixel_north $pixel_south $window] {
    set box [$macro getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# Every net between the trigger band and the slot band passes beside pixel_north, in the columns
# west and east of it. Cells there are held to 70% density, so that the elastic buffer, which
# would otherwise fill the west column from end to end, leaves those columns their tracks.
set crossing_density 70.0
set north_box [$pixel_north getBBox]
foreach column [list [list $core_x0 [expr {$macro_x - $halo}]] [list [expr {$macro_x + $sram_width + $halo}] $core_x1]] {
    lassign $column x0 x1
    set crossing [odb::dbBlockage_create $block [dbu $x0] [expr {[$north_box yMin] - [dbu $halo]}] \
        [dbu $x1] [expr {[$north_box yMax] + [dbu $halo]}]]
    $crossing setMaxDensity $crossing_density
}

# pins: lane capture on the west edge near the south end, all others on the east edge,
# grouped by interface from south to north and centred on the edge
set pin_pitch [expr {6 * 0.42}]
set group_gap 10.08
place_pin_groups west Metal3 [expr {$core_y0 + 30.24}] 1 $pin_pitch $group_gap {
    {lane_clk lane_rst_n} {lane_frame lane_data*}
}
set east_groups {
    {dsk_*} {win_*} {slot_*} {core_clk core_rst_n} {ring_*} {scan_en test_mode scan_in* scan_out*}
}
set east_count [llength [ports_in_order [concat {*}$east_groups]]]
set east_span [expr {$east_count * $pin_pitch + ([llength $east_groups] - 1) * $group_gap}]
set east_start [expr {floor(($die_height - $east_span) / 2 / 0.42) * 0.42}]
place_pin_groups east Metal3 $east_start 1 $pin_pitch $group_gap $east_groups
check_all_pins_placed

# scan flops before the grid is built
swap_scan_flops scan_en

source flow/pep_lane/pdn.tcl

check_macros [dict create $sram south] $::env(LEVEL_DIR)/reports/2_floorplan.macros
write_stage_summary 2_floorplan $::env(LEVEL_DIR)/reports/2_floorplan.summary \
    [dict create die_width [format %.2f $die_width] die_height [format %.2f $die_height]]
close_stage 2_floorplan
