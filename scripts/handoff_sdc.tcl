source flow/lib/kit.tcl
source flow/lib/route.tcl

set step $::env(SDC_STEP)
set def_file $::env(SDC_DEF)
set source_sdc $::env(SDC_SOURCE)
set helper [file normalize $::env(SDC_HELPER)]
set plain_sdc $::env(SDC_PLAIN)
set record $::env(SDC_RECORD)
set spefs $::env(SDC_SPEFS)
set corners [dict keys $spefs]

proc fail {message} {
    puts "HANDOFF SDC FAIL: $message"
    exit 1
}

# the grade's core period, which the plain text carries as a number
if {$step eq "evaluate"} {
    set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : ""}]
    if {![string is double -strict $core_period] || $core_period <= 0} {
        fail "CORE_PERIOD_NS is '$core_period', not a core clock period"
    }
}

set inputs [concat $def_file $source_sdc $helper [dict values $spefs]]
if {$step eq "check"} { lappend inputs $plain_sdc $record.original }
foreach file $inputs {
    if {![file exists $file]} { fail "no file $file" }
}

set blocks [expr {$::env(SDC_BLOCKS) eq "" ? {} : [list $::env(SDC_BLOCKS)]}]
read_kit $::env(SDC_MACROS) $blocks $corners
read_def $def_file
# the asynchronous clocks have no common period, which every path search between them repeats
suppress_message STA 1010
dict for {corner spef} $spefs { read_spef -corner $corner $spef }
set ::clock_tree_built 1

# every call of the helper's at_mean_arrival, with what it gave back
set ::helper_calls {}
proc record_helper {command code result operation} {
    if {[file normalize [lindex $command end]] ne $::helper || [info commands ::helper_at_mean_arrival] ne ""} return
    rename ::at_mean_arrival ::helper_at_mean_arrival
    proc ::at_mean_arrival {clock} {
        set words [::helper_at_mean_arrival $clock]
        lappend ::helper_calls $clock $words
        return $words
    }
}

if {$step eq "evaluate"} {
    trace add execution source leave record_helper
    read_sdc $source_sdc
    trace remove execution source leave record_helper
    if {![llength $::helper_calls]} { fail "$source_sdc never called at_mean_arrival" }
} else {
    # the plain text must stand without the grade's variable
    unset -nocomplain ::env(CORE_PERIOD_NS)
    read_sdc $plain_sdc
}

# the constraints as the timer holds them, and the worst slack from and to every data port
proc write_record {file} {
    write_sdc -digits 6 $file.sdc
    set out [open $file w]
    set channel [open $file.sdc]
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match "#*" $line]} { puts $out $line }
    }
    close $channel
    file delete $file.sdc
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach scene $::corners {
            foreach kind {max min} {
                set paths [find_timing_paths $side $port -path_delay $kind -scenes $scene -group_path_count 1]
                set slack [expr {[llength $paths] ? [format %.6f [get_property [lindex $paths 0] slack]] : "none"}]
                puts $out "slack $name $scene $kind $slack"
            }
        }
    }
    close $out
}

if {$step eq "check"} {
    write_record $record.plain
    set channel [open $record.original]
    set original [split [read $channel] \n]
    close $channel
    set channel [open $record.plain]
    set plain [split [read $channel] \n]
    close $channel
    set delays [llength [lsearch -all -regexp $original {^set_(input|output)_delay }]]
    set slacks [llength [lsearch -all -regexp $original {^slack .* -?[0-9.]+$}]]
    if {!$delays || !$slacks} { fail "the record of $source_sdc holds $delays port delays and $slacks slacks" }
    set count {}
    foreach line $original { dict incr count $line }
    foreach line $plain { dict incr count $line -1 }
    set missing [dict keys [dict filter $count value {[1-9]*}]]
    set extra [dict keys [dict filter $count value {-*}]]
    puts "$plain_sdc against $source_sdc: $delays port delays and $slacks port slacks compared, [llength $original] lines in all"
    if {[llength $missing] || [llength $extra]} {
        foreach line [lrange $missing 0 9] { puts "  original only: $line" }
        foreach line [lrange $extra 0 9] { puts "  plain only:    $line" }
        fail "$plain_sdc differs from $source_sdc in [llength $missing] and [llength $extra] lines"
    }
    puts "HANDOFF SDC PASS $plain_sdc"
    exit 0
}

write_record $record.original

# one reference per clock, as the helper gave it at every call
set references {}
foreach {clock words} $::helper_calls {
    set pin ""
    if {[dict exists $words -reference_pin]} { set pin [get_full_name [dict get $words -reference_pin]] }
    set text [list -clock [dict get $words -clock]]
    if {$pin ne ""} { lappend text -reference_pin $pin }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $text} {
        fail "at_mean_arrival $clock gave [dict get $references $clock] and then $text"
    }
    dict set references $clock $text
}

# the measured figures, and the helper's words with the pin by name
set lines [list \
    "# clocks propagate on the routed layout" \
    "set_propagated_clock \[all_clocks\]" "" \
    "# Port budgets count from the register clock pin nearest each clock's mean arrival at every corner." \
    "# Measured in OpenROAD on $def_file with [join [dict values $spefs] {, }]." \
    "# Arrivals are in ns at the [join $corners {, }] corners, the mean of early and late."]
dict for {clock text} $references {
    set means [lmap corner $corners { format %.3f [mean_clock_arrival $clock $corner] }]
    if {[dict exists $text -reference_pin]} {
        set pin [dict get $text -reference_pin]
        set arrivals [lmap corner $corners { format %.3f [pin_clock_arrival [get_pins $pin] $corner] }]
        lappend lines "# $clock: mean [join $means { }], at $pin [join $arrivals { }]"
        lappend lines "set clock_reference($clock) \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } else {
        lappend lines "# $clock: no register of this level on the clock, so its budgets count from the clock pin"
        lappend lines "set clock_reference($clock) \[list -clock $clock\]"
    }
}

set channel [open $source_sdc]
set text [read $channel]
close $channel
set sources 0
set out {}
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && [file normalize $file] eq $helper} {
        lappend out {*}$lines
        incr sources
        continue
    }
    if {[regexp {^(\s*)set\s+core_period\s+\$::env\(CORE_PERIOD_NS\)\s*$} $line -> indent]} {
        lappend out "${indent}set core_period $core_period"
        continue
    }
    lappend out [regsub -all {\[at_mean_arrival\s+([^\]\s]+)\]} $line {$clock_reference(\1)}]
}
foreach line $out {
    if {[regexp {env\(} $line]} { fail "the plain text still reads the environment: [string trim $line]" }
}
set out [join $out \n]
if {$sources != 1} { fail "$source_sdc sources $helper $sources times" }
foreach word [list at_mean_arrival mean_clock_arrival $helper] {
    if {[string first $word $out] >= 0} { fail "the plain text still holds $word" }
}
set channel [open $plain_sdc w]
puts $channel "# written by scripts/handoff_sdc.tcl from $source_sdc on the routed layout, core clock period $core_period ns; not edited by hand"
puts $channel $out
close $channel
puts "wrote $plain_sdc: [dict size $references] clocks, [expr {[llength $::helper_calls] / 2}] helper calls replaced"
