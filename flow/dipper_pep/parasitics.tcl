# The database holds the cut layers' resistance at a tenth of the technology LEF's figures, so a
# long net through via stacks was extracted at 800 ohm where sign-off reads 2,000 and showed half
# its slew. The top's routed extraction takes the LEF's figures.
proc use_lef_cut_resistance {} {
    set in [open $::platform_dir/lef/sg13g2_tech.lef r]
    set lines [split [read $in] \n]
    close $in
    set tech [ord::get_db_tech]
    set layer ""
    set cut 0
    set layers 0
    foreach line $lines {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {$layer eq ""} {
            continue
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr layers
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    if {$layers == 0} {
        stage_fail "no cut layer resistance in the technology LEF"
    }
    puts "extraction: resistance of $layers cut layers from the technology LEF"
}

# Sign-off scales the extracted capacitance by 1.12 at the slow corner. The limits are judged on a
# copy of the extraction with that factor, for every corner.
proc slow_capacitance_spef {spef} {
    set in [open $spef r]
    set text [read $in]
    close $in
    if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text] != 1} {
        stage_fail "no capacitance unit line in $spef"
    }
    set scaled [file rootname $spef]_slow_cap.spef
    set out [open $scaled w]
    puts -nonewline $out $text
    close $out
    return $scaled
}
