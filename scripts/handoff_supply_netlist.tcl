set database $::env(SUPPLY_DB)
set netlist $::env(SUPPLY_NETLIST)
if {![file exists $database]} {
    puts "SUPPLY NETLIST FAIL: no file $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# fill, tap and decap cells have no signal pin and no device that the layout compare pairs, so
# they are left out as the compare leaves them out
set used {}
foreach inst [$block getInsts] { dict incr used [$inst getMaster] }
set physical {}
dict for {master count} $used {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}
write_verilog -include_pwr_gnd -remove_cells $physical $netlist

# every supply pin of every kept cell, memory and partition on the level's VDD or VSS
set supply_nets {POWER VDD GROUND VSS}
set kept 0
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    incr kept
    set kinds {}
    foreach mterm [$master getMTerms] {
        set kind [$mterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        lappend kinds $kind
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {$net eq "NULL" || $net eq "" || [$net getName] ne [dict get $supply_nets $kind]} {
            lappend faults "[$inst getName]/[$mterm getName]"
        }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} { lappend faults "[$inst getName] ([$master getName]) has no power or no ground pin" }
}

# the written text: a VDD and a VSS connection in every instance
set channel [open $netlist]
set instances 0
set unjoined 0
set inside 0
while {[gets $channel line] >= 0} {
    if {!$inside && [regexp {^ (\S+) (\\\S+ |\S+) +\(} $line -> master]} {
        if {$master in {input output inout wire assign module}} continue
        set inside 1
        set supplies {}
        incr instances
    }
    if {!$inside} continue
    if {[string first "(VDD)" $line] >= 0} { dict set supplies VDD 1 }
    if {[string first "(VSS)" $line] >= 0} { dict set supplies VSS 1 }
    if {[string match "*);" $line]} {
        set inside 0
        if {[dict size $supplies] != 2} { incr unjoined }
    }
}
close $channel
puts "supply netlist: $kept instances kept, [llength $physical] physical cell types left out ([join $physical { }])"
puts "supply netlist: $instances instances written, $unjoined without VDD and VSS"
if {[llength $faults]} {
    puts "SUPPLY NETLIST FAIL: [llength $faults] supply pins not on VDD or VSS, such as [lrange $faults 0 9]"
    exit 1
}
if {$instances != $kept || $unjoined} {
    puts "SUPPLY NETLIST FAIL: $instances instances written for $kept kept, $unjoined without VDD and VSS"
    exit 1
}
puts "SUPPLY NETLIST DONE $netlist"
