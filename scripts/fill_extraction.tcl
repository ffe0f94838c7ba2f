# extraction of a routed level with its metal fill, the fill boxes drawn as one grounded net
set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
set fill_shapes [expr {[info exists ::env(EXTRACT_FILL)] ? $::env(EXTRACT_FILL) : ""}]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

foreach file [concat $database $rules $fill_shapes] {
    if {![file exists $file]} {
        puts "EXTRACTION FAIL: no file $file"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Fill is floating metal. Drawn as ground it gives each wire the most capacitance that the fill
# can add, and it shields neighbours from each other as grounded metal would.
if {$fill_shapes ne ""} {
    set net [odb::dbNet_create $block fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set swire [odb::dbSWire_create $net ROUTED]
    set channel [open $fill_shapes]
    set boxes 0
    while {[gets $channel line] >= 0} {
        lassign $line layer_name x1 y1 x2 y2
        if {![info exists layers($layer_name)]} {
            set layers($layer_name) [$tech findLayer $layer_name]
            if {$layers($layer_name) eq "NULL" || $layers($layer_name) eq ""} {
                puts "EXTRACTION FAIL: no layer $layer_name in the technology"
                exit 1
            }
        }
        odb::dbSBox_create $swire $layers($layer_name) $x1 $y1 $x2 $y2 STRIPE
        incr boxes
    }
    close $channel
    if {$boxes == 0} {
        puts "EXTRACTION FAIL: $fill_shapes holds no box"
        exit 1
    }
    puts "fill: $boxes boxes on net fill_ground"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "EXTRACTION DONE $spef"
