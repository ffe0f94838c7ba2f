# ihp-sg13g2 views, from the flow platform where it has them and else from the PDK

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set site CoreSite
set row_height 3.78
set site_width 0.48

# liberty suffix of each corner: standard cells, then memories
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
}
set layout_corners {slow fast}

proc macro_view {macro kind suffix} {
    foreach dir [list $::platform_dir $::sram_dir] {
        set path $dir/$kind/$macro$suffix
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $macro"
}

# blocks: list of {name lef slow_lib fast_lib} for hardened partitions
proc read_kit {macros {blocks {}} {corners {}}} {
    if {$corners eq ""} { set corners $::layout_corners }
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef [macro_view $macro lef .lef] }
    foreach block $blocks { read_lef [lindex $block 1] }

    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $::corner_views $corner] cell_view memory_view
        set column [expr {2 + [lsearch [dict keys $::corner_views] $corner]}]
        read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cell_view.lib
        foreach macro $macros { read_liberty -corner $corner [macro_view $macro lib _$memory_view.lib] }
        foreach block $blocks { read_liberty -corner $corner [lindex $block $column] }
    }
}

proc read_parasitics_setup {} {
    source $::platform_dir/setRC.tcl
}
