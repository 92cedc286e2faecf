source flow/settings.tcl

# The routed layout at the slow corner in shift mode, whose core_clk sinks are those of func and the
# lane and ring registers behind their muxes. Extraction and sink arrivals are those of the clock
# report, with the kit's maximum RC rules that the finish stage and the sign-off use at this corner.
# On the platform's rules the balance read 0.547 ns where the clock report read 0.598 ns.
read_stage_db
set block [ord::get_db_block]
set_layout_rules
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

proc extract_wires {step} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $::env(STAGE_DIR)/$step.spef
  read_spef $::env(STAGE_DIR)/$step.spef
}
extract_wires routed

# The clock gates and their delay buffers were held through the repairs after the tree. Here they
# may take a buffer ahead of them or another size.
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match *_gate_lead* [$inst getName]]
      || [regexp {\.u_gate(_\w+)?_leaf\d+$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# SINKS
# Each register and SRAM clock pin of core_clk, with the SRAMs at both edges, grouped by the net
# that reaches it.
set clock [get_clocks core_clk]
set fall_time [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 1]]
set sink_edges [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  dict set sink_edges [get_full_name $pin] {rise 0.0}
}
foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
  dict set sink_edges [get_full_name $pin] [list rise 0.0 fall $fall_time]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

set groups [dict create]
dict for {name edges} $sink_edges {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} continue
  dict lappend groups [[$driver getInst] getName] $name
}

# Earliest early and latest late arrival over a group's sinks, derates included, and the slowest
# edge among them.
proc group_span {names} {
  set late -1e30
  set early 1e30
  set edge 0.0
  foreach name $names {
    set pin [get_pins $name]
    foreach {transition offset} [dict get $::sink_edges $name] {
      set pin_late [get_property $pin arrival_max_$transition]
      set pin_early [get_property $pin arrival_min_$transition]
      if {abs($pin_late) > 1e6 || abs($pin_early) > 1e6} continue
      set late [expr {max($late, $pin_late - $offset)}]
      set early [expr {min($early, $pin_early - $offset)}]
    }
    set edge [expr {max($edge, [get_property $pin slew_max])}]
  }
  list $early $late $edge
}

proc clock_span {} {
  set late -1e30
  set early 1e30
  set edge 0.0
  dict for {driver names} $::groups {
    lassign [group_span $names] group_early group_late group_edge
    set late [expr {max($late, $group_late)}]
    set early [expr {min($early, $group_early)}]
    set edge [expr {max($edge, $group_edge)}]
  }
  list $early $late $edge
}

# CANDIDATES
# A tree cell may take another cell of the same function. A wider one must fit into the free sites on
# its right, so that it keeps its place and only its own nets are routed again. The trunk and the
# taps' buffers are held, and only the tap trim below swaps them.
set buffer_cells {}
foreach size {1 2 4 6 8 12 16} {
  lappend buffer_cells sky130_fd_sc_hd__buf_$size
}
foreach size {1 2 4 8 16} {
  lappend buffer_cells sky130_fd_sc_hd__clkbuf_$size
}
set inverter_cells {}
foreach size {1 2 4 6 8 12 16} {
  lappend inverter_cells sky130_fd_sc_hd__inv_$size
}
foreach size {1 2 4 8 16} {
  lappend inverter_cells sky130_fd_sc_hd__clkinv_$size
}
lappend inverter_cells sky130_fd_sc_hd__clkinvlp_2 sky130_fd_sc_hd__clkinvlp_4
set gate_cells {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

proc map_rows {} {
  set ::row_cells [dict create]         ;# row bottom to its cells
  set ::macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend ::row_cells [$box yMin] $inst
    }
  }
}
set core [$block getCoreArea]

proc fits {inst cell} {
  set box [$inst getBBox]
  set right [expr {[$box xMin] + [[[ord::get_db] findMaster $cell] getWidth]}]
  if {$right <= [$box xMax]} {
    return 1
  }
  if {$right > [$::core xMax]} {
    return 0
  }
  foreach other [dict get $::row_cells [$box yMin]] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $right && [$other_box xMax] > [$box xMin]} {
      return 0
    }
  }
  foreach macro $::macro_boxes {
    lassign $macro left bottom other_right top
    if {$left < $right && $other_right > [$box xMin] && $bottom < [$box yMax] && $top > [$box yMin]} {
      return 0
    }
  }
  return 1
}

proc candidates {inst} {
  if {[$inst isDoNotTouch]} {
    return {}
  }
  set name [[$inst getMaster] getName]
  foreach family {buffer_cells inverter_cells gate_cells} {
    if {$name in [set ::$family]} {
      return [lmap cell [set ::$family] { expr {$cell ne $name && [fits $inst $cell] ? $cell : [continue]} }]
    }
  }
  return {}
}

# The clock input of a tree cell follows from its function, since the gates' own output nets keep
# their signal type and the leaves behind them were passed over (78 groups left under the floor,
# run 36).
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
    set term [$inst findITerm CLK]
  } elseif {[regexp {__(clk)?(buf|inv)(lp)?_\d+$} $master]} {
    set term [$inst findITerm A]
  } else {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        return $term
      }
    }
    return ""
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return ""
  }
  return $term
}

# The leaf driver, and the repeaters and gate copies above it that drive it alone.
proc chain_of {inst} {
  set chain [list $inst]
  while {[set input [clock_input $inst]] ne ""} {
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} break
    set inst [$driver getInst]
    lappend chain $inst
  }
  return $chain
}

# ECO ROUTE
# Only the nets whose pins were added, moved or swapped lose their wires and are routed again.
proc nets_of {inst} {
  lmap term [$inst getITerms] {
    set net [$term getNet]
    expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} ? $net : [continue]}
  }
}

proc route_again {nets step} {
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc_report $::env(STAGE_DIR)/drc_$step.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set faults [wiring_faults]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "balance: $step, [llength $nets] nets routed again, $markers router violations, $faults wiring faults"
  if {$markers || $faults} {
    write_db $::env(STAGE_DIR)/$::design.faulty.odb
    error "balance: $markers router violations and $faults wiring faults left"
  }
}

proc report_span {step} {
  lassign [clock_span] early late edge
  puts [format "balance: %s, early %.3f ns, late %.3f ns, skew %.3f ns, slowest edge %.3f ns" $step $early $late [expr {$late - $early}] $edge]
  list $early $late $edge
}

# LIMITS
# The latest sink sets a floor 0.50 ns under it, which keeps 0.1 ns of the 0.6 ns skew target in
# hand (0.05 ns under the 0.55 ns of release 1.0), and every group of sinks is brought up to the floor. The slowest edge at a register or SRAM clock pin
# is held to 0.21 ns at the slow corner, about 0.14 ns at the typical one, where sign-off allows
# 0.15 ns.
set skew_goal 0.50
set clock_slew 0.21
set late_guard 0.05                     ;# ns that a new buffer keeps its group under the latest sink
lassign [report_span routed] early latest edge
set floor [expr {$latest - $skew_goal}]
puts [format "balance: floor %.3f ns" $floor]

# TAP TRIM
# The routed trunk reached the outer taps up to 0.13 ns earlier than the clock tree stage's estimates
# and the central ones 0.06 ns later (run 20). Before any buffer goes in below the taps, a tap whose
# earliest sink lies more than 0.45 ns under the latest sink takes a weaker cell on its own part of
# the trunk (its trunk driver and its buffers), as far as its latest sink keeps the swap guard and
# the edge behind the cell stays within 0.5 ns.
set tap_goal 0.45
set tap_floor [expr {$latest - $tap_goal}]
set tap_slew 0.50                       ;# ns at the slow corner

# Slowest edge on the net that a cell drives.
proc driven_edge {inst} {
  set worst 0.0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc tap_of {driver} {
  set inst [[ord::get_db_block] findInst $driver]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [regexp {^core_clk_tap_\d+$} [[$term getNet] getName]]} {
      return [$term getNet]
    }
  }
  for {set step 0} {$step < 16} {incr step} {
    set input [clock_input $inst]
    if {$input eq ""} break
    set net [$input getNet]
    if {[regexp {^core_clk_tap_\d+$} [$net getName]]} {
      return $net
    }
    set up [driver_of $net]
    if {$up eq ""} break
    set inst [$up getInst]
  }
  return ""
}

set tap_names [dict create]             ;# tap net name to the sinks below it
dict for {driver names} $groups {
  set tap [tap_of $driver]
  if {$tap ne ""} {
    dict lappend tap_names [$tap getName] {*}$names
  }
}

map_rows
set tap_swaps [dict create]             ;# instance to its new cell
set tap_originals [dict create]         ;# instance to its cell as routed
dict for {tap names} $tap_names {
  regexp {(\d+)$} $tap -> index
  set cells [list [$block findInst core_clk_trunk_${index}_$index]]
  foreach inst [$block getInsts] {
    if {[regexp "^${tap}_(pad|lead)\\d+\$" [$inst getName]]} {
      lappend cells $inst
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    lassign [group_span $names] tap_early tap_late
    if {$tap_early >= $tap_floor} break
    set best {}
    foreach inst $cells {
      if {$inst eq "NULL"} continue
      set original [[$inst getMaster] getName]
      $inst setDoNotTouch 0
      foreach cell [candidates $inst] {
        replace_cell [$inst getName] $cell
        lassign [group_span $names] trial_early trial_late trial_edge
        if {$trial_late < $latest - $late_guard / 2 && $trial_edge <= $clock_slew && $trial_early > $tap_early &&
            [driven_edge $inst] <= $tap_slew} {
          set shortfall [expr {max(0.0, $tap_floor - $trial_early)}]
          if {$best eq {} || $shortfall < [lindex $best 0]} {
            set best [list $shortfall $inst $cell $trial_early]
          }
        }
      }
      replace_cell [$inst getName] $original
      $inst setDoNotTouch 1
    }
    if {$best eq {}} break
    lassign $best shortfall inst cell trial_early
    if {![dict exists $tap_originals [$inst getName]]} {
      dict set tap_originals [$inst getName] [[$inst getMaster] getName]
    }
    puts [format "balance: %s, %s from %s to %s, earliest sink from %.3f to %.3f ns" $tap [$inst getName] \
      [[$inst getMaster] getName] $cell $tap_early $trial_early]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $cell
    $inst setDoNotTouch 1
    dict set tap_swaps [$inst getName] $cell
  }
}
if {[dict size $tap_swaps]} {
  dict for {name cell} $tap_originals {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    replace_cell $name $cell
  }
  global_route -start_incremental
  set touched {}
  dict for {name cell} $tap_swaps {
    replace_cell $name $cell
    lappend touched {*}[nets_of [$block findInst $name]]
    [$block findInst $name] setDoNotTouch 1
  }
  check_placement -verbose
  route_again $touched tap_trim
  extract_wires tap_trim
}
report_span tap_trim
puts "balance: [dict size $tap_swaps] cells of the taps' trunk paths swapped"

# INSERTED BUFFERS
# A group under the floor gets a buffer ahead of its driver, and a second or third while it stays
# short. The cells are tried from the least power up, and the first that brings the group to the
# floor is taken, since a group may end anywhere between the floor and the latest sink. Taken by the
# nearest arrival to the floor, 102 of the 501 buffers were buf_8 at 6.9 uW each against under
# 1 uW for buf_1 (run 38). The wires of a new buffer are estimates until they are routed, so a
# buffer must keep its group 50 ps under the latest sink (a swap 25 ps), and the groups are measured
# again on the routed buffers, up to three times. Without that guard, a group that passed the latest
# sink once routed set it 73 ps later. A buffer ahead of the driver leaves the edge at the group's
# own pins as it was, so a group whose edge already passes clock_slew may still take one: a gate copy
# driving ten flops over 58 um had a 0.216 ns edge and stayed 0.32 ns under the floor without it
# (spare-cell run).
set delay_cells {}
foreach cell {clkbuf_1 buf_1 buf_2 clkbuf_2 buf_4 clkbuf_4 buf_6 buf_8 clkbuf_8} {
  lappend delay_cells sky130_fd_sc_hd__$cell
}

proc short_groups {limit} {
  set short {}
  dict for {driver names} $::groups {
    lassign [group_span $names] group_early
    if {$group_early < $limit} {
      lappend short $driver
    }
  }
  return $short
}

set added {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set short [short_groups $floor]
  puts "balance: pass $pass, [llength $short] groups under the floor"
  if {![llength $short]} break
  global_route -start_incremental
  set touched {}
  set new {}
  foreach driver $short {
    set names [dict get $groups $driver]
    set target [$block findInst $driver]
    for {set stage 1} {$stage <= 3} {incr stage} {
      lassign [group_span $names] group_early group_late group_edge
      if {$group_early >= $floor} break
      set input [clock_input $target]
      if {$input eq ""} {
        puts [format "balance: %s stays at %.3f ns, %s has no clock input" $driver $group_early [[$target getMaster] getName]]
        break
      }
      # A held trunk cell that drives sinks of its own (a tap whose few sinks the tree left on the
      # tap net) takes the buffer behind it, between the cell and those sinks, placed at a sink.
      if {[$target isDoNotTouch]} {
        set moved [lmap sink $names { sta::sta_to_db_pin [get_pins $sink] }]
        set parent [[lindex $moved 0] getNet]
        set box [[[lindex $moved 0] getInst] getBBox]
      } else {
        set moved [list $input]
        set parent [$input getNet]
        set box [$target getBBox]
      }
      set name clock_balance_[llength $added]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] $name]
      set way [odb::dbNet_create $block ${name}_clock]
      $way setSigType CLOCK
      foreach term $moved {
        $term disconnect
        $term connect $way
      }
      [$buffer findITerm X] connect $way
      [$buffer findITerm A] connect $parent
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set best {}
      foreach cell $delay_cells {
        replace_cell $name $cell
        lassign [group_span $names] trial_early trial_late trial_edge
        if {$trial_late >= $latest - $late_guard || $trial_edge > max($clock_slew, $group_edge)} continue
        set shortfall [expr {max(0.0, $floor - $trial_early)}]
        if {$best eq {} || $shortfall < [lindex $best 0]} {
          set best [list $shortfall $cell $trial_early $trial_late]
        }
        if {$shortfall == 0.0} break
      }
      if {$best eq {}} {
        foreach term $moved {
          $term disconnect
          $term connect $parent
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $way
        puts [format "balance: %s stays at %.3f ns, no buffer keeps it under the latest sink" $driver $group_early]
        break
      }
      replace_cell $name [lindex $best 1]
      lappend added $buffer
      lappend new $buffer
      lappend touched $parent $way
      puts [format "balance: %s %s ahead of %s, %s from %.3f to %.3f ns" $name [lindex $best 1] [$target getName] $driver $group_early [lindex $best 2]]
      set target $buffer
    }
  }

  # The new buffers are legalized with every other cell held in place.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  route_again $touched inserted_$pass
  extract_wires inserted_$pass
  report_span inserted_$pass
}

# SWAPS
# On the routed buffers, every group still under the floor takes the one swap in its chain that
# brings it nearest the floor without passing the latest sink or the edge limit, and this is
# repeated while a group stays below the floor. A group that its routed buffers took past the
# latest sink takes the swap that brings it back under it nearest the floor (3.446 ns to 3.466 ns
# after the first insertion, run 38).
map_rows
set swaps [dict create]                 ;# instance to its new cell
set originals [dict create]             ;# instance to its cell as routed
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  dict for {driver names} $groups {
    lassign [group_span $names] group_early group_late
    set over [expr {$group_late > $latest}]
    if {$group_early >= $floor && !$over} continue
    set best {}
    foreach inst [chain_of [$block findInst $driver]] {
      if {[$inst isDoNotTouch]} continue
      set original [[$inst getMaster] getName]
      foreach cell [candidates $inst] {
        replace_cell [$inst getName] $cell
        lassign [group_span $names] trial_early trial_late trial_edge
        if {$trial_late < $latest - $late_guard / 2 && $trial_edge <= $clock_slew && ($over || $trial_early > $group_early)} {
          set shortfall [expr {max(0.0, $floor - $trial_early)}]
          if {$best eq {} || $shortfall < [lindex $best 0] || ($shortfall == [lindex $best 0] && $trial_late < [lindex $best 3])} {
            set best [list $shortfall $inst $cell $trial_late $trial_early]
          }
        }
      }
      replace_cell [$inst getName] $original
    }
    if {$best eq {}} continue
    lassign $best shortfall inst cell trial_late trial_early
    puts [format "balance: swap round %d, %s from %s to %s, %s from %.3f to %.3f ns" $round [$inst getName] [[$inst getMaster] getName] $cell $driver $group_early $trial_early]
    if {![dict exists $originals [$inst getName]]} {
      dict set originals [$inst getName] [[$inst getMaster] getName]
    }
    replace_cell [$inst getName] $cell
    dict set swaps [$inst getName] $cell
    incr moved
  }
  if {!$moved} break
}
report_span swapped

# The swaps are made again inside an incremental global route, so that it sees the changed pins.
dict for {name cell} $originals {
  replace_cell $name $cell
}
global_route -start_incremental
set touched {}
dict for {name cell} $swaps {
  replace_cell $name $cell
  lappend touched {*}[nets_of [$block findInst $name]]
}
check_placement -verbose
route_again $touched swapped

extract_wires balanced
lassign [report_span balanced] early late edge
set short [short_groups $floor]
puts [format "balance: %d buffers added and %d cells swapped, %d groups under the floor" [llength $added] [dict size $swaps] [llength $short]]
foreach driver $short {
  puts [format "balance: %s under the floor at %.3f ns" $driver [lindex [group_span [dict get $groups $driver]] 0]]
}
write_stage
