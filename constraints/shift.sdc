# CLOCKS
# Every domain shifts from the core clock pin, through the clock muxes, at 20 MHz.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.500 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: the clock muxes pass the core clock and the reset synchronizers pass core_rst_n.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# TESTER PORTS
# The tester drives and strobes every pin against the core clock, with 40% of the period on each
# side of the pins (20 ns in, 20 ns out).
set tester [at_mean_arrival core_clk]
set tester_inputs [get_ports {core_rst_n lane*_rst_n lane*_data[*] lane*_ctrl lane*_valid result_ready trigger
  ring_rst_n ring_in_data[*] ring_in_valid scan_in[*]}]
set tester_outputs [get_ports {result_data[*] result_valid result_last ring_out_data[*] ring_out_valid scan_out[*]}]
set_input_delay {*}$tester -max 20.0 $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_output_delay {*}$tester -max 20.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs

# The lane and ring clock pins reach nothing here, since every clock mux selects the core clock. They
# get a delay so that no input is left without one.
set idle_clock_pins [get_ports {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]
set_input_delay {*}$tester -max 20.0 $idle_clock_pins
set_input_delay {*}$tester -min 0.0 $idle_clock_pins
