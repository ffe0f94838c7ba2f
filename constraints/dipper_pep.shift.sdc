# clocks
# the tester runs every clock pin at 25 MHz in shift
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name lane0_clk -period 40.0 [get_ports lane0_clk]
create_clock -name lane1_clk -period 40.0 [get_ports lane1_clk]
create_clock -name lane2_clk -period 40.0 [get_ports lane2_clk]
create_clock -name lane3_clk -period 40.0 [get_ports lane3_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

# scan shift
# scan_en is high while the tester shifts, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode is high under the tester, so the resets bypass their synchronizers and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
# the tester holds every reset released while it shifts, so the bypassed reset nets are static
set_case_analysis 1 [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# lane capture
# The top has no lane-clock flop, so the mean arrival is the lane clock pin, as the functional budget has it.
foreach lane {0 1 2 3} {
    set lane_outside($lane) [at_mean_arrival lane${lane}_clk]
    set lane_inputs [get_ports "lane${lane}_data\[*\] lane${lane}_frame"]
    set_input_delay {*}$lane_outside($lane) -max 4.5 $lane_inputs
    set_input_delay {*}$lane_outside($lane) -min 1.0 $lane_inputs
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
# The tester takes a quarter of the 40 ns cycle outside the pins. Chain 4K+i is chain i of u_laneK.
set scan_chains [list \
    0 $core_outside 1 $core_outside 2 $lane_outside(0) 3 $ring_outside \
    4 $core_outside 5 $core_outside 6 $lane_outside(1) 7 $ring_outside \
    8 $core_outside 9 $core_outside 10 $lane_outside(2) 11 $ring_outside \
    12 $core_outside 13 $core_outside 14 $lane_outside(3) 15 $ring_outside \
    16 $core_outside 17 $core_outside 18 $core_outside 19 $core_outside 20 $core_outside \
    21 $ring_outside]
foreach {chain outside} $scan_chains {
    set_input_delay {*}$outside -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# clock-domain crossings
# The flops keep their data checks in shift, so the functional paths between domains stay bounded.
# Ring to core: request toggle of the ring bridge, with its word held until the core end has taken it.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold from ring to core, whose functional paths carry nothing while the chains shift
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: acknowledge toggle of the bridge, and the snapshot bank, which the ring node reads only
# after that acknowledge.
set_max_delay -ignore_clock_latency 5.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold from core to ring, whose functional paths carry nothing while the chains shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
