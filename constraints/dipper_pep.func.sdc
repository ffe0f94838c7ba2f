# clocks
# The core period is the speed grade's (8.695 ns at 115 MHz, 7.905 ns at 126.5 MHz), given by the
# mode's variable CORE_PERIOD_NS; every other clock is the same in both grades.
set core_period $::env(CORE_PERIOD_NS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane0_clk -period 10.0 [get_ports lane0_clk]
create_clock -name lane1_clk -period 10.0 [get_ports lane1_clk]
create_clock -name lane2_clk -period 10.0 [get_ports lane2_clk]
create_clock -name lane3_clk -period 10.0 [get_ports lane3_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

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

# lane capture, timed from each lane clock pin
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "lane${lane}_data\[*\] lane${lane}_frame"]
    set_input_delay -clock lane${lane}_clk -max 4.5 $lane_inputs
    set_input_delay -clock lane${lane}_clk -min 1.0 $lane_inputs
}

# event stream to the host link
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 3.5 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {evt_data[*] evt_valid}]
set_input_delay {*}$core_outside -max 3.5 [get_ports evt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports evt_ready]

# control ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_din[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_din[*]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_dout[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_dout[*]}]

# scan chains
# Scan data is taken only in shift, but the chain ends are functional flops and stay timed here, with
# 2.0 ns outside the pins. Chain 4K+i is chain i of u_laneK. The top has no lane-clock flop, so the
# lane chains count from the lane clock pins.
foreach lane {0 1 2 3} { set lane_outside($lane) [at_mean_arrival lane${lane}_clk] }
set scan_chains [list \
    0 $core_outside 1 $core_outside 2 $lane_outside(0) 3 $ring_outside \
    4 $core_outside 5 $core_outside 6 $lane_outside(1) 7 $ring_outside \
    8 $core_outside 9 $core_outside 10 $lane_outside(2) 11 $ring_outside \
    12 $core_outside 13 $core_outside 14 $lane_outside(3) 15 $ring_outside \
    16 $core_outside 17 $core_outside 18 $core_outside 19 $core_outside 20 $core_outside \
    21 $ring_outside]
foreach {chain outside} $scan_chains {
    set_input_delay {*}$outside -max 2.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 2.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
# The top's own synchronizers take the raw core and ring resets, so only that wire is bounded.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {core_rst_n ring_rst_n}]
# the synchronizers make hold on a raw reset meaningless
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# Every partition synchronizes its raw resets itself and bounds them from its pins, so the top bounds
# the wire to those pins.
set reset_pins [get_pins {u_lane*/core_rst_n u_lane*/lane_rst_n u_lane*/ring_rst_n}]
set_max_delay -ignore_clock_latency 5.0 -to $reset_pins
# no hold check on the raw resets at the partition pins, as above
set_false_path -hold -to $reset_pins

# clock-domain crossings
# Ring to core: request toggle of the ring bridge, with its word held until the core end has taken it.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold is meaningless between the unrelated ring and core clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: acknowledge toggle of the bridge, and the snapshot bank, which the ring node reads only
# after that acknowledge.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold is meaningless between the unrelated core and ring clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
