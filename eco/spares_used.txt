# spares that eco/drop_mark.tcl wires in for release 2.1; the spare list and the floorplan check take them off
spare_formatter_0_0
spare_formatter_0_1
spare_formatter_0_3
spare_formatter_0_4
spare_formatter_0_5
spare_formatter_0_9
