source flow/settings.tcl
source flow/scenes.tcl

read_stage_scenes
set block [ord::get_db_block]
read_modes

# CLOCK NETWORK QUERIES
proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_centred {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

proc driver_of {net} {
  lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0
}

proc loads_of {net} {
  lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }
}

proc nearest_term {net x y} {
  set best {}
  foreach term [$net getITerms] {
    lassign [term_xy $term] term_x term_y
    set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $term]
    }
  }
  return $best
}

# Late rising arrival and slowest edge at the slow corner, derates included.
proc arrival {term} {
  get_property [get_pins [pin_name $term]] arrival_max_rise
}

proc slowest_edge {terms} {
  set worst 0.0
  foreach term $terms {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $term]] slew_max])}]
  }
  return $worst
}

# The SRAMs launch their read data on the falling edge, so an SRAM clock pin is judged at both edges,
# each against the registers' rising latency, in the functional mode at the slow corner.
proc sram_miss {term target} {
  with_output_to_variable text { report_arrival -scene func_slow -digits 4 [get_pins [pin_name $term]] }
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> rise] ||
      ![regexp {\(core_clk v\) r \S+ f [-0-9.]+:([-0-9.]+)} $text -> fall]} {
    error "cts: no arrival of core_clk at [pin_name $term]"
  }
  set fall_time [sta::time_sta_ui [lindex [[lindex [get_clocks core_clk] 0] waveform] 1]]
  expr {max(abs($rise - $target), abs($fall - $fall_time - $target))}
}

# SRAM CLOCK PINS
# The SRAM clock pins are kept out of the tree and hung on it afterwards. Built into the tree, the
# far capture banks set the latency of every register, and the tree clocked them 0.3 ns after the
# registers. Each capture SRAM gets its own copy of the capture clock gate, so that the central gate
# keeps only the read registers in the middle of the die.
set capture_gate [$block findInst u_capture_clock_gate.u_gate]
set measure_gate [$block findInst u_measure_clock_gate.u_gate]
if {$capture_gate eq "NULL" || $measure_gate eq "NULL"} {
  error "cts: clock gates not found"
}
set gate_copy_cell sky130_fd_sc_hd__sdlclkp_4
set bank_clearance [dbu [expr {$macro_halo + 6.0}]]
set sram_branches {}                    ;# pin to hang on the tree, and the SRAM clock pin behind it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sram_clock [$inst findITerm clk0]
  set net [$sram_clock getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [$driver getInst] eq $capture_gate} {
    set name [$capture_gate getName]_[lindex [split [$inst getName] .] 1]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $gate_copy_cell] $name]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$capture_gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block ${name}_clock]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    $sram_clock disconnect
    $sram_clock connect $gated
    lassign [term_xy $sram_clock] x y
    place_centred $copy [expr {[[$sram_clock getBBox] xMin] - $bank_clearance}] $y
    lappend sram_branches [list [$copy findITerm CLK] $sram_clock]
  } elseif {[llength [$net getBTerms]]} {
    $sram_clock disconnect
    lappend sram_branches [list $sram_clock $sram_clock]
  } else {
    error "cts: the clock of [$inst getName] comes neither from the pin nor from the capture clock gate"
  }
}

# The capture and measure gates move to the middle of their registers.
foreach gate [list $capture_gate $measure_gate] {
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  set x 0
  set y 0
  foreach term $loads {
    lassign [term_xy $term] term_x term_y
    incr x [expr {$term_x / [llength $loads]}]
    incr y [expr {$term_y / [llength $loads]}]
  }
  place_centred $gate $x $y
  puts [format "cts: %s moved to (%.1f, %.1f) among its %d clock pins" [$gate getName] [um $x] [um $y] [llength $loads]]
}

# SCAN ENABLE AT THE CAPTURE GATES
# The capture gate and each of its copies take the test enable through a chain of buffers of their
# own, which starts beside the rest of the gate's scan_en net. Hung on that net, the gates stretched
# it over the die (2.7 ns edges at the slow corner), and repair passes it by because case analysis
# holds it in both modes.
set scan_reach [dbu 400.0]              ;# longest way without a buffer
set scan_buffer_cell sky130_fd_sc_hd__buf_4
set scan_net [[$capture_gate findITerm SCE] getNet]
set capture_gates [list $capture_gate]
foreach branch $sram_branches {
  lassign $branch pin sram_clock
  if {[$pin getInst] ne [$sram_clock getInst]} {
    lappend capture_gates [$pin getInst]
  }
}
foreach gate $capture_gates {
  [$gate findITerm SCE] disconnect
}
foreach gate $capture_gates {
  set head [$gate findITerm SCE]
  lassign [term_xy $head] px py
  lassign [nearest_term $scan_net $px $py] distance source
  lassign [term_xy $source] x y
  set count [expr {max(1, int(ceil(double($distance) / $scan_reach)))}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set name [$gate getName]_scan_enable$step
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_cell] $name]
    set way [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $way
    $head connect $way
    place_centred $buffer [expr {$x + ($px - $x) * ($step - 1) / $count}] [expr {$y + ($py - $y) * ($step - 1) / $count}]
    set head [$buffer findITerm A]
  }
  $head connect $scan_net
  puts [format "cts: %s test enable, %.1f um from the rest of its net, buffers %d" [$gate getName] [um $distance] $count]
}
global_connect
legalize

# CLOCK TREE
# In shift mode the lane and ring registers are core_clk sinks behind their muxes, and the builder
# balances those branches against the core registers: each mux's core_clk input is fed from a point
# of the tree as late as the registers less the mux and the lane's own tree. The skew limit keeps
# the builder from spending skew on data paths.
# The tree is built from strong cells alone. With the library's small buffers and inverters in it,
# routing slowed their stages unevenly (0.05 to 0.47 ns, 0.57 ns of skew without derates after
# routing against 0.25 ns before), and the tree came out 0.7 ns deeper.
# At a limit of 0.3 ns the registers spread over 0.37 ns without derates once routed, and the 5%
# derates add 0.22 ns at this insertion, which left nothing of the 0.6 ns skew budget for the SRAMs.
set clock_max_skew 0.15
set clock_cells {}
foreach size {4 6 8 12 16} {
  lappend clock_cells sky130_fd_sc_hd__buf_$size sky130_fd_sc_hd__inv_$size
}
lappend clock_cells sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_cells
report_cts -out_file $::env(STAGE_DIR)/cts.rpt
estimate_parasitics -placement

# Nets that carry core_clk upright, from the pin through the tree's buffers and inverters.
proc upright_tree_nets {port} {
  set found {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {!$inverted} {
      lappend found $net
    }
    foreach term [loads_of $net] {
      set master [[$term getInst] getMaster]
      if {![regexp {__(clk)?(buf|inv|bufinv|bufbuf|invlp)(lp)?_\d+$} [$master getName] -> - kind]} continue
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ [string match *inv* $kind]}]]
        }
      }
    }
  }
  return $found
}

# SRAM BRANCHES
# Each SRAM is hung from the upright core_clk tree net near it that brings its clock pin closest to
# the registers' mean arrival, at both edges. Nets up to 2 ns ahead of the registers are tried, since a gate copy
# or a repeater adds its own delay. A far SRAM gets a chain of repeaters along its way: hung straight
# on a net, the first bank's clock pin saw a 0.99 ns edge. A candidate that would slow the edges at
# the SRAM or at its own loads past the tree's own is passed over, and a net takes one SRAM at most.
set band_width 0.25                     ;# ns of driver arrival in one band of candidates
set band_count 8                        ;# nearest tree nets tried in each band
set sram_reach [dbu 300.0]              ;# longest way without a repeater
set sram_slew 0.30                      ;# ns at the slow corner, about the tree's own at its registers
set repeater_cell sky130_fd_sc_hd__clkbuf_16

set register_times {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set time [get_property $pin arrival_max_rise]
  if {$time > -1e6 && $time < 1e6} {
    lappend register_times $time
  }
}
set target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

set candidates {}
foreach net [upright_tree_nets core_clk] {
  set driver [driver_of $net]
  if {$driver ne ""} {
    set time [arrival $driver]
    if {$time >= $target - 2.0} {
      lappend candidates [list $net $time]
    }
  }
}

# The chain's repeaters stand evenly along the way from the tree net to the branch's own pin.
proc hang_branch {head chain pin net} {
  lassign [term_xy $pin] px py
  lassign [term_xy [lindex [nearest_term $net $px $py] 1]] x y
  set count [llength $chain]
  set step 0
  foreach repeater $chain {
    incr step
    place_centred $repeater [expr {$x + ($px - $x) * $step / ($count + 1)}] [expr {$y + ($py - $y) * $step / ($count + 1)}]
  }
  $head connect $net
}

proc add_repeater {head sram_clock index} {
  set block [ord::get_db_block]
  set name [regsub -all {[.]} [[$sram_clock getInst] getName] _]_clock_repeater$index
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::repeater_cell] $name]
  set way [odb::dbNet_create $block ${name}_clock]
  $way setSigType CLOCK
  [$repeater findITerm X] connect $way
  $head connect $way
  return $repeater
}

# The chain between a branch pin and its tree net is grown or cut at its head.
proc set_chain_length {length} {
  global chain head
  while {[llength $chain] < $length} {
    set repeater [add_repeater $head [lindex $::branch 1] [llength $chain]]
    set head [$repeater findITerm A]
    set chain [linsert $chain 0 $repeater]
  }
  while {[llength $chain] > $length} {
    set chain [lassign $chain repeater]
    set way [[$repeater findITerm X] getNet]
    odb::dbInst_destroy $repeater
    set head [lindex [$way getITerms] 0]
    $head disconnect
    odb::dbNet_destroy $way
  }
}

# The nearest nets were all late leaves for the far capture banks (0.63 ns off the mean), so the
# candidates are taken by depth: the nearest few in each band of arrival, so that an early net
# further off, with more repeaters, is tried as well. Each is tried with the fewest repeaters that
# its distance asks for and with one or two more, which keep the edges sharp and delay an SRAM that
# would come early.
set used_nets {}
foreach branch $sram_branches {
  lassign $branch pin sram_clock
  lassign [term_xy $pin] px py
  set bands [dict create]
  foreach item $candidates {
    lassign $item net time
    if {$net in $used_nets} continue
    dict lappend bands [expr {int(floor($time / $band_width))}] [list [lindex [nearest_term $net $px $py] 0] $net]
  }
  set tried {}
  dict for {band items} $bands {
    lappend tried {*}[lrange [lsort -integer -index 0 $items] 0 $band_count-1]
  }
  set chain {}
  set head $pin
  set best {}
  set sharpest {}
  foreach item $tried {
    lassign $item distance net
    set fewest [expr {max(0, int(ceil(double($distance) / $sram_reach)) - 1)}]
    for {set links $fewest} {$links <= $fewest + 2} {incr links} {
      set_chain_length $links
      hang_branch $head $chain $pin $net
      estimate_parasitics -placement
      set miss [sram_miss $sram_clock $target]
      set edge [slowest_edge [concat $sram_clock $pin [$net getITerms]]]
      if {$sharpest eq {} || $edge < $sharpest} {
        set sharpest $edge
      }
      if {$edge <= $sram_slew && ($best eq {} || $miss < [lindex $best 1])} {
        set best [list $net $miss $links]
      }
      $head disconnect
    }
  }
  if {$best eq {}} {
    error "cts: no tree net near [pin_name $sram_clock] keeps its edges within $sram_slew ns (best $sharpest ns)"
  }
  set_chain_length [lindex $best 2]
  hang_branch $head $chain $pin [lindex $best 0]
  lappend used_nets [lindex $best 0]
  puts [format "cts: %s hangs from %s through %d repeaters, %.3f ns from the registers' mean of %.3f ns, %d nets tried" \
    [pin_name $sram_clock] [[lindex $best 0] getName] [llength $chain] [lindex $best 1] $target [llength $tried]]
}
global_connect
legalize
estimate_parasitics -placement
foreach branch $sram_branches {
  set sram_clock [lindex $branch 1]
  puts [format "cts: %s %.3f ns off the registers' mean at its worse edge" [pin_name $sram_clock] [sram_miss $sram_clock $target]]
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scenes tree
report_clock_trees tree

# REPAIR
# Hold is repaired with a margin at both corners, since the fast corner's hold moves most between
# placement estimates and extracted wires.
set hold_margin 0.15
keep_test_trees
repair_design
keep_test_trees
repair_timing -hold_margin $hold_margin
legalize
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
report_scenes repaired
report_clock_trees repaired
report_area repaired

write_stage
