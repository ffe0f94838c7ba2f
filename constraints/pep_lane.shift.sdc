# clocks
# the tester runs every clock pin at 25 MHz in shift
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name lane_clk -period 40.0 [get_ports lane_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks lane_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk ring_clk}]

# scan shift
# scan_en is high while the tester shifts, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode is high under the tester, so the resets bypass their synchronizers and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
# the tester holds every reset released while it shifts, so the bypassed reset nets are static
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n ring_rst_n}]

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
# The legs keep the functional budget of the 115 MHz grade, 6.0 ns outside the partition, which the
# tester's 40 ns cycle leaves far from binding in both speed grades.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {dsk_pop dsk_tone[*] dsk_frame_index[*] win_take slot_rd_en slot_rd_addr[*] slot_free slot_free_id[*]}]
set core_outputs [get_ports {dsk_lane_up dsk_joining dsk_at_frame dsk_avail win_valid win_slot[*] win_tone[*] win_frame[*] win_retrig win_offset[*] win_partner_valid win_partner[*] win_aborted slot_rd_data[*]}]
set_input_delay {*}$core_outside -max 6.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 6.0 $core_outputs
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
# The tester takes a quarter of the 40 ns cycle at the chip pins and the top up to 10 ns more for the
# feedthrough wire, so each chain end here keeps 20 ns outside and 20 ns inside.
set lane_outside [at_mean_arrival lane_clk]
foreach {chain outside} [list 0 $core_outside 1 $core_outside 2 $lane_outside 3 $ring_outside] {
    set_input_delay {*}$outside -max 20.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 20.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# clock-domain crossings
# The flops keep their data checks in shift, so the functional paths between domains stay bounded.
# Lane to core: Gray write pointer and overflow count into two-flop synchronizers, and elastic-buffer
# words that are read only once the synchronized pointer covers them.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks lane_clk] -to [get_clocks core_clk]
# no hold from lane to core, whose functional paths carry nothing while the chains shift
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
# Core to lane: Gray read pointer into two-flop synchronizers.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to [get_clocks lane_clk]
# no hold from core to lane, whose functional paths carry nothing while the chains shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Ring to core: request toggle of the ring bridge, with its word held until the core end has taken it.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold from ring to core, whose functional paths carry nothing while the chains shift
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: acknowledge toggle of the bridge, and the snapshot bank, which the ring node reads only
# after that acknowledge.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold from core to ring, whose functional paths carry nothing while the chains shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
