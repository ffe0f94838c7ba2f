proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq "" } { error "synth.tcl: $name is not set" }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# slow corner, standard cells first so that their time unit holds
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
set_dont_use -quiet [setting SYNTH_DONT_USE]

# without the technology the wires fall back to the library's wire load model
read_lef -tech [lindex [setting SYNTH_LEFS] 0]
read_lef -library [lrange [setting SYNTH_LEFS] 1 end]

# the sign-off RTL check pairs registers by name, so none may be joined, dropped or inverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set files {}
set list_file [open [setting SYNTH_FILE_LIST] r]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list_file

set boxes {}
foreach box [setting SYNTH_BLACKBOXES none] {
    if {$box ne "none"} { lappend boxes -blackbox $box }
}
read_rtl -top $top {*}$boxes {*}$files
link_design $top

# instantiated clock gates stay as written, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name == [setting SYNTH_CLOCK_GATE]"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -stages $out/stages
report_results
report_self_check

write_netlist $out/1_synth.v

# cell counts: logic without buffers and ties, and all cells
set tie_cells [setting SYNTH_TIE_CELLS]
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 blocks 0]
set areas [dict create cells 0.0 logic_cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} { dict incr counts blocks; continue }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    if {$master in $tie_cells} { dict incr counts ties; continue }
    if {[get_property $cell is_buffer]} { dict incr counts buffers; continue }
    if {$master eq [setting SYNTH_CLOCK_GATE]} { dict incr counts clock_gates }
    dict incr counts logic_cells
    dict set areas logic_cells [expr {[dict get $areas logic_cells] + $area}]
}
foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} { dict incr counts registers }
}

set stats [open $out/synth.stats w]
puts $stats "design $top"
dict for {name value} $counts { puts $stats [format "%-18s %d" $name $value] }
dict for {name value} $areas { puts $stats [format "%-18s %.1f" area_$name $value] }
close $stats
