source flow/pep_lane/setup.tcl
open_stage $design "" $signal_layers

# Outline fixed at RTL freeze. It was derived from the first full synthesis (291,839 um2 of cells
# and 288,800 um2 of macros at 52% of the core), and an RTL change must now fit inside it.
set core_width 1444.80
set core_height 778.68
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

# macros: pixel state along the north (R0) and south (MX) edges with their pins toward the
# trigger pipeline between them; the window memory at the east end of that band, pins south
set capture_width 150.0
set interface_width 80.0
set halo 10.0

lassign [find_macros $sram $pixel_state_pattern 2] pixel_north pixel_south
set window [find_macros $sram $window_pattern 1]
lassign [macro_size $pixel_north] sram_width sram_height

set pixel_x [snap_up [expr {$core_x0 + $capture_width}] $site_width]
place_fixed $pixel_north $pixel_x [expr {$core_y1 - $sram_height}] R0
place_fixed $pixel_south $pixel_x $core_y0 MX

set window_x [expr {floor(($core_x1 - $interface_width - $sram_width) / $site_width) * $site_width}]
set window_y [expr {floor((($core_y0 + $core_y1 - $sram_height) / 2) / $row_height) * $row_height}]
place_fixed $window $window_x $window_y R0

# rows stop short of each macro; the blockage keeps global placement out of the same halo
cut_rows -halo_width_x $halo -halo_width_y $halo
set block [ord::get_db_block]
foreach macro [list $pixel_north $pixel_south $window] {
    set box [$macro getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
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
