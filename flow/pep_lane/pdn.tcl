# supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps, which are the partition's supply pins for
# the top's TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their upright Metal4 supply pins, over both the periphery
# (VDD!) and the array (VDDARRAY!) parts, and up to TopMetal1
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
