# clocks
# The core period is the speed grade's (8.695 ns at 115 MHz, 7.905 ns at 126.5 MHz), given by the
# mode's variable CORE_PERIOD_NS; every other clock is the same in both grades.
set core_period $::env(CORE_PERIOD_NS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period 10.0 [get_ports lane_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks lane_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk ring_clk}]

# mission mode
# scan_en is low outside the tester, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside the tester, so the reset synchronizers drive the resets and clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# lane capture, timed from the lane clock pin
set lane_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock lane_clk -max 4.5 $lane_inputs
set_input_delay -clock lane_clk -min 1.0 $lane_inputs

# deskew, ready queue and slot read
# Each leg is one core cycle from a top flop to a flop at the partition pin, mostly wire. The partition
# keeps 2.445 ns after uncertainty for its pin buffer and the flop beside the pin in both speed grades,
# so that one layout serves both, and the top keeps the rest for its flop, up to 1.5 mm of wire and the
# skew between the levels: 6.0 ns of 8.695 ns at 115 MHz and 5.21 ns of 7.905 ns at 126.5 MHz.
set partition_share 2.445
set leg_outside [format %.3f [expr {$core_period - 0.25 - $partition_share}]]
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {dsk_pop dsk_tone[*] dsk_frame_index[*] win_take slot_rd_en slot_rd_addr[*] slot_free slot_free_id[*]}]
set core_outputs [get_ports {dsk_lane_up dsk_joining dsk_at_frame dsk_avail win_valid win_slot[*] win_tone[*] win_frame[*] win_retrig win_offset[*] win_partner_valid win_partner[*] win_aborted slot_rd_data[*]}]
set_input_delay {*}$core_outside -max $leg_outside $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $leg_outside $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# control ring
# Neighbouring nodes pass the ring byte flop to flop in one 50 ns cycle. Each side keeps 20 ns, as at the
# chip pins, which leaves 10 ns for the wire between two nodes.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_din[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_din[*]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_dout[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_dout[*]}]

# scan chains
# Scan data is taken only in shift, but the chain ends are functional flops and stay timed here. The
# budget is the top's 2.0 ns at its pins plus 2.0 ns for the feedthrough wire to this pin.
set lane_outside [at_mean_arrival lane_clk]
foreach {chain outside} [list 0 $core_outside 1 $core_outside 2 $lane_outside 3 $ring_outside] {
    set_input_delay {*}$outside -max 4.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 4.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
# Each raw reset reaches only the first flops of its synchronizers, so its wire is bounded instead of timed.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {core_rst_n lane_rst_n ring_rst_n}]
# the synchronizers make hold on a raw reset meaningless
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n ring_rst_n}]

# clock-domain crossings
# Lane to core: Gray write pointer and overflow count into two-flop synchronizers, and elastic-buffer
# words that are read only once the synchronized pointer covers them.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks lane_clk] -to [get_clocks core_clk]
# hold is meaningless between the unrelated lane and core clocks
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Core to lane: Gray read pointer into two-flop synchronizers.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to [get_clocks lane_clk]
# hold is meaningless between the unrelated core and lane clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Ring to core: request toggle of the ring bridge, with its word held until the core end has taken it.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold is meaningless between the unrelated ring and core clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: acknowledge toggle of the bridge, and the snapshot bank, which the ring node reads only
# after that acknowledge.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold is meaningless between the unrelated core and ring clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
