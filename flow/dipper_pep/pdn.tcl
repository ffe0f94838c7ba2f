# supplies of cells, memories and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own regions: Metal1 rails under TopMetal1 straps; TopMetal2 straps run across the
# whole die, partitions included, and are the chip's supply
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins join the TopMetal2 straps and nothing else
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# memories: Metal5 straps across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
