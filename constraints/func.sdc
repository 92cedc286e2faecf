# CLOCKS
create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 25.0 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 0.750 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 0.050 [get_clocks lane${lane}_clk]
}

create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.000 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: each clock mux passes its own domain's clock and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take their D inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

foreach mux {u_lane0_clock_mux u_lane1_clock_mux u_lane2_clock_mux u_lane3_clock_mux u_ring_clock_mux} {
  # The timer does not follow the tied select through a mux, so the core clock would also reach the
  # lane and ring flops. Each mux's test input is cut, as test_mode low does in the circuit.
  set_disable_timing -from A1 -to X [get_cells $mux.u_mux]
}

source [file join [file dirname [info script]] common.sdc]

# RESULT STREAM AND TRIGGER
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 5.0 [get_ports {result_ready trigger}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {result_ready trigger}]
set_output_delay {*}$core_clock -max 5.0 [get_ports {result_data[*] result_valid result_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {result_data[*] result_valid result_last}]

# LANES
# The layout holds each Gray bit to a tighter bound than the crossing needs, so that the bits of a
# bus reach their synchronizer within the 1.0 ns spread limit of each other. One bit of a bus with
# a 1.5 ns edge on its way came 1.055 ns after the others (run 33). With the layout's 0.5 ns setup
# margin, repair aims at 1.5 ns, and the bits take 0.8 to 1.5 ns at the slow corner.
set gray_bound [expr {[info exists ::layout_budgets] && $::layout_budgets ? 2.0 : 8.0}]

foreach lane {0 1 2 3} {
  set lane_clock [at_mean_arrival lane${lane}_clk]
  set lane_inputs [get_ports [list lane${lane}_data\[*\] lane${lane}_ctrl lane${lane}_valid]]
  set_input_delay {*}$lane_clock -max 11.0 $lane_inputs
  set_input_delay {*}$lane_clock -min 0.0 $lane_inputs

  # Gray write pointer and Gray occupancy record into the core: one bit changes per step, so each
  # bit only needs to reach the first synchronizer stage within the bound, not within a core cycle.
  set gray_to_core [get_pins [list u_lane${lane}.u_write_ptr_sync.stage\[0\]*/D u_lane${lane}.u_peak_sync.stage\[0\]*/D]]
  set_max_delay $gray_bound -ignore_clock_latency -to $gray_to_core
  # The synchronizers sample at any phase, so hold across the crossing means nothing.
  set_false_path -hold -to $gray_to_core

  # Handshake levels into the core (flush acknowledge, write side stopped), held until answered.
  set levels_to_core [get_pins [list u_lane${lane}.u_acknowledge_sync.stage\[0\]*/D u_lane${lane}.u_stopped_sync.stage\[0\]*/D]]
  set_max_delay 8.0 -ignore_clock_latency -to $levels_to_core
  # Levels are sampled at any phase, so hold across the crossing means nothing.
  set_false_path -hold -to $levels_to_core

  # Buffer words are read by the core only behind the synchronized write pointer, so they stand
  # still for at least two core cycles before they are taken. The bound keeps the skew across a word small.
  set buffer_words [get_cells u_lane${lane}.buffer*]
  set word_registers [get_cells u_lane${lane}.word*]
  set_max_delay 8.0 -ignore_clock_latency -from $buffer_words -to $word_registers
  # The words are held while they are read, so hold across the crossing means nothing.
  set_false_path -hold -from $buffer_words -to $word_registers

  # Gray read pointer into the lane domain: one bit changes per step.
  set gray_to_lane [get_pins u_lane${lane}.u_read_ptr_sync.stage\[0\]*/D]
  set_max_delay $gray_bound -ignore_clock_latency -to $gray_to_lane
  # The synchronizer samples at any phase, so hold across the crossing means nothing.
  set_false_path -hold -to $gray_to_lane

  # Flush level and occupancy-clear toggle into the lane domain, each held until seen.
  set levels_to_lane [get_pins [list u_lane${lane}.u_flush_sync.stage\[0\]*/D u_lane${lane}.u_clear_sync.stage\[0\]*/D]]
  set_max_delay 8.0 -ignore_clock_latency -to $levels_to_lane
  # Levels are sampled at any phase, so hold across the crossing means nothing.
  set_false_path -hold -to $levels_to_lane
}

# REGISTER RING
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 50.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_clock -max 50.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Request and acknowledge of the four-phase handshake, and the core-ready level: each is held until
# the other side answers, so it only needs to reach its synchronizer within the bound.
set ring_levels [get_pins {u_regs.u_req_sync.stage[0]*/D u_ring.u_ack_sync.stage[0]*/D u_ring.u_ready_sync.stage[0]*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $ring_levels
# Levels are sampled at any phase, so hold across the crossing means nothing.
set_false_path -hold -to $ring_levels

# Address, write data and direction stand still from before the request rises until it falls, and the
# core takes them only once the synchronized request is high.
set held_request [get_cells {u_ring.req_write* u_ring.req_addr* u_ring.req_wdata*}]
set_max_delay 8.0 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
# The request fields are held while they are taken, so hold across the crossing means nothing.
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# Read data and status stand still from before the acknowledge rises until the request falls, and
# the ring node takes them only once the synchronized acknowledge is high. They have no reset, so a
# core reset cannot change them while they are taken.
set held_answer [get_cells {u_regs.ack_rdata* u_regs.ack_status*}]
set_max_delay 8.0 -ignore_clock_latency -from $held_answer -to [get_clocks ring_clk]
# The answer is held while it is taken, so hold across the crossing means nothing.
set_false_path -hold -from $held_answer -to [get_clocks ring_clk]

# RESET PINS
# Each reset pin starts its paths at the pin, against its own domain's clock. Only the bound below counts.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0.0 -clock lane${lane}_clk [get_ports lane${lane}_rst_n]
}
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

set reset_pins [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n ring_rst_n}]
# Every reset pin is asynchronous to every clock. It is asserted at once and released through a
# synchronizer, and a neighbour domain samples it as a level, so only the bound to those flops counts.
set_max_delay 8.0 -ignore_clock_latency -from $reset_pins
# The reset pins have no clock, so there is no hold relation to keep.
set_false_path -hold -from $reset_pins

# CORE RESET RELEASE
# The released core reset reaches every core register, and repair alone strings it into a chain of
# about twenty buffers across the core (+1.708 ns of recovery slack at the deskew, run 88). The layout
# holds it to a bound of its own, so that repair builds the net with the 2.0 ns reset aim in hand.
# The sign-off times the recovery and removal checks themselves.
if {[info exists ::layout_budgets] && $::layout_budgets} {
  set_max_delay 9.5 -ignore_clock_latency -from [get_cells {u_core_reset.release_stage[1]*}]
}

# SCAN PORTS
# The chains shift only in scan mode. Here each chain's ports are timed against the clock of its own
# flops, with 5.0 ns on each side: chains 0 to 3 are the lanes', chain 4 the ring's, the rest the core's.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 4} {
    set chain_clock [at_mean_arrival lane${chain}_clk]
  } elseif {$chain == 4} {
    set chain_clock [at_mean_arrival ring_clk]
  } else {
    set chain_clock $core_clock
  }
  set_input_delay {*}$chain_clock -max 5.0 [get_ports scan_in\[$chain\]]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$chain_clock -max 5.0 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports scan_out\[$chain\]]
}
