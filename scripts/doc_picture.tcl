# small pictures of a level's layout for the documents, from its DEF
source flow/lib/kit.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) { read_lef [macro_view $macro lef .lef] }
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF_FILE)

# the supply grid would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
