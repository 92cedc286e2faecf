source flow/settings.tcl

read_stage_db
set block [ord::get_db_block]
set_layout_rules

# SPARES
# A free spare has every output open. Its function is its cell's name without the drive strength, so
# a gate may take a spare of another size.
proc cell_function {master} {
  regsub {^sky130_fd_sc_hd__} [$master getName] {} name
  regsub {_\d+$} $name {} name
  return $name
}

proc is_free {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c\d+_} [$inst getName]] && [[$inst getMaster] getName] ne $tie_cell && [is_free $inst]} {
    dict lappend free_spares [cell_function [$inst getMaster]] $inst
  }
}
puts "metal_eco: [llength [concat {*}[dict values $free_spares]]] free spares of [dict size $free_spares] functions"

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc take_spare {function x y} {
  if {![dict exists $::free_spares $function] || ![llength [dict get $::free_spares $function]]} {
    error "metal_eco: no free spare of function $function"
  }
  set best ""
  set best_distance 0
  foreach spare [dict get $::free_spares $function] {
    lassign [centre [$spare getBBox]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  dict set ::free_spares $function [lsearch -all -inline -not -exact [dict get $::free_spares $function] $best]
  set ::spare_distance [um $best_distance]
  return $best
}

# Every net that gains or loses a pin is routed again, the spares' tie nets among them. The spare
# cells and tie nets are dont_touch, which bars any change of connection, so the flag is lifted for
# the change and set again after it.
set changed_nets [dict create]
set touched [dict create]
proc drives_net {inst} {
  expr {![is_free $inst]}
}

proc reconnect {term net} {
  set old [$term getNet]
  set inst [$term getInst]
  if {![dict exists $::touched [$inst getName]]} {
    dict set ::touched [$inst getName] [list $inst [drives_net $inst]]
  }
  set objects [list $inst]
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      lappend objects $changed
      dict set ::changed_nets [$changed getName] $changed
    }
  }
  set held [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $term disconnect
  }
  if {$net ne "NULL"} {
    $term connect $net
  }
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  return $inst
}

set spare_for [dict create]
set new_flops {}

# CHANGE COMMANDS
# change_gate puts a gate's function, or the one given, on the nearest free spare with the gate's
# connections. The gate keeps its inputs on their nets, so that none floats and the flops' clock and
# scan nets keep their loads, and its outputs are left open.
proc change_gate {name {function ""}} {
  set inst [find_inst $name]
  if {$function eq ""} {
    set function [cell_function [$inst getMaster]]
  }
  set spare [take_spare $function {*}[centre [$inst getBBox]]]
  foreach term [$spare getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin [[$term getMTerm] getName]
    set old [$inst findITerm $pin]
    if {$old eq "NULL"} {
      error "metal_eco: $name ([[$inst getMaster] getName]) has no pin $pin for [[$spare getMaster] getName]"
    }
    set net [$old getNet]
    if {[$term isOutputSignal]} {
      if {$net eq "NULL"} continue
      reconnect $old NULL
    } elseif {$net eq "NULL"} {
      error "metal_eco: input $name/$pin is open"
    }
    reconnect $term $net
  }
  dict set ::spare_for [$spare getName] [$inst getName]
  puts [format "metal_eco: %s (%s) on %s (%s), %.1f um away" $name [[$inst getMaster] getName] \
    [$spare getName] [[$spare getMaster] getName] $::spare_distance]
  return [$spare getName]
}

# add_gate puts a new gate on the nearest free spare of the function, near the pins already on its
# nets. Pins left out stay on the spare's tie nets, and a net that does not exist yet is made.
proc add_gate {function connections} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin name} $connections {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      lassign [centre [[$term getInst] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {[llength $::eco_site]} {
    set spare [take_spare $function {*}$::eco_site]
  } elseif {!$count} {
    error "metal_eco: no placed pin on the nets of the new $function"
  } else {
    set spare [take_spare $function [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  dict set ::spare_for [$spare getName] new
  foreach {pin name} $connections {
    connect_pin [$spare getName] $pin $name
  }
  puts [format "metal_eco: new %s on %s, %.1f um from %s" $function [$spare getName] $::spare_distance \
    [expr {[llength $::eco_site] ? "the site" : "its pins' centre"}]]
  return [$spare getName]
}

# A change that adds several cells can give one site for all of them, so that they take spares of
# one cluster and their own nets stay short. The site is the centre of the placed pins on the named
# nets; without it each new cell goes near the pins on its own nets.
set eco_site {}
proc set_site {net_names} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach name $net_names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "metal_eco: no net $name for the site"
    }
    foreach term [$net getITerms] {
      lassign [centre [[$term getInst] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    error "metal_eco: no placed pin on the nets of the site"
  }
  set ::eco_site [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "metal_eco: site at (%.1f, %.1f) from %d pins on %d nets" [um [lindex $::eco_site 0]] \
    [um [lindex $::eco_site 1]] $count [llength $net_names]]
}

# expect_driver stops the change when a net of the base netlist that it names is not driven by the
# cell it expects, so a script written for one base is never applied to another.
proc expect_driver {net_name inst_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $net_name"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string map {\\ {}} [[$term getInst] getName]] eq $inst_name} {
      return
    }
  }
  error "metal_eco: net $net_name is not driven by $inst_name"
}

# NEW FLOPS
# add_flop puts a new register on the nearest free spare flop. Its clock comes from the core clock
# leaf with the nearest sink, among leaves that reach core_clk through buffers alone, so no clock
# gate or test mux stands between. Its reset net is that of the nearest register whose name matches
# reset_like. It joins a scan chain right after the nearest chained flop of its leaf, so the new
# shift path has the skew of one leaf.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc is_chained {flop} {
  set scan_enable [$flop findITerm SCE]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    return 0
  }
  expr {![regexp {^spare_c\d+_(lo|hi)$} [[$scan_enable getNet] getName]]}
}

# The net that feeds the next flop's scan input: the flop's Q, or the last buffer after it.
proc scan_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SCD"} {
        return [list $net $term]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {__(buf|dlygate|clkbuf|dlymetal)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  error "metal_eco: no scan successor after [$flop getName]"
}

proc add_flop {d_net q_net reset_like} {
  if {[llength $::eco_site]} {
    lassign $::eco_site x y
  } else {
    lassign [centre [[[find_net $d_net] getITerms] 0] getBBox]] x y
  }
  set spare [take_spare sdfrtp $x $y]
  set distance $::spare_distance
  lassign [centre [$spare getBBox]] spare_x spare_y

  # clock leaf, by distance to its nearest sink
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set sinks {}
    set best ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        if {[[$term getMTerm] getName] ne "CLK" || [[[$term getInst] getMaster] findMTerm SCD] eq "NULL"} {
          set sinks {}
          break
        }
        lappend sinks $term
        lassign [centre [[$term getInst] getBBox]] sink_x sink_y
        set gap [expr {abs($sink_x - $spare_x) + abs($sink_y - $spare_y)}]
        if {$best eq "" || $gap < $best} {
          set best $gap
        }
      }
    }
    if {![llength $sinks] || [clock_source $net] ne "core_clk"} continue
    lappend leaves [list $best [$net getName] [llength $sinks]]
  }
  if {![llength $leaves]} {
    error "metal_eco: no core clock leaf for a new flop"
  }
  set leaves [lsort -integer -index 0 $leaves]
  foreach leaf [lrange $leaves 0 2] {
    lassign $leaf gap name fanout
    puts [format "metal_eco: leaf %s, %d sinks, nearest %.1f um from %s" $name $fanout [um $gap] [$spare getName]]
  }
  set leaf [$::block findNet [lindex $leaves 0 1]]

  # chain neighbour on that leaf
  set neighbour ""
  foreach term [$leaf getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![is_chained $inst] || [regexp {^spare_c\d+_} [$inst getName]]} continue
    lassign [centre [$inst getBBox]] inst_x inst_y
    set gap [expr {abs($inst_x - $spare_x) + abs($inst_y - $spare_y)}]
    if {$neighbour eq "" || $gap < $neighbour_gap} {
      set neighbour $inst
      set neighbour_gap $gap
    }
  }
  if {$neighbour eq ""} {
    error "metal_eco: no chained flop on [$leaf getName]"
  }

  # reset net of the nearest matching register
  set reset ""
  foreach inst [$::block getInsts] {
    if {![string match $reset_like [$inst getName]]} continue
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lassign [centre [$inst getBBox]] inst_x inst_y
    set gap [expr {abs($inst_x - $spare_x) + abs($inst_y - $spare_y)}]
    if {$reset eq "" || $gap < $reset_gap} {
      set reset [$term getNet]
      set reset_gap $gap
      set reset_from [$inst getName]
    }
  }
  if {$reset eq ""} {
    error "metal_eco: no register like $reset_like with a reset"
  }

  lassign [scan_successor $neighbour] scan_net successor
  set name [$spare getName]
  dict set ::spare_for $name new
  connect_pin $name D $d_net
  connect_pin $name CLK [$leaf getName]
  connect_pin $name RESET_B [$reset getName]
  connect_pin $name SCE [[[$neighbour findITerm SCE] getNet] getName]
  connect_pin $name SCD [$scan_net getName]
  connect_pin $name Q $q_net
  reconnect $successor [$::block findNet $q_net]
  lappend ::new_flops $name
  puts [format "metal_eco: new flop on %s, %.1f um from the site, clock %s, reset %s (as %s), scan after %s and before %s" \
    $name $distance [$leaf getName] [$reset getName] $reset_from [$neighbour getName] [[$successor getInst] getName]]
  return $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  return $net
}

# connect_pin moves one pin onto a net, or leaves it open with an empty net name.
proc connect_pin {name pin net_name} {
  set term [[find_inst $name] findITerm $pin]
  if {$term eq "NULL"} {
    error "metal_eco: $name has no pin $pin"
  }
  set net NULL
  if {$net_name ne ""} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $net_name]
    }
  }
  reconnect $term $net
}

# SRAM PIN ACCESS
# As from global route on: no cut inside an SRAM outline. The finish stage removes these blockages.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {via via2 via3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# WIRES BEFORE
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set shapes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set shapes [$net getName] [wire_shape $net]
  }
}

# CHANGES
foreach {layer share} $layer_reserve {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
source $::env(ECO_CHANGE)
if {![dict size $changed_nets]} {
  error "metal_eco: the change script $::env(ECO_CHANGE) changed no connection"
}

dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
set drc_report $::env(STAGE_DIR)/drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set faults [wiring_faults]
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# The router may also rip up and route again wires of nets that did not change.
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_nets $name]} continue
  if {![dict exists $shapes $name] || [dict get $shapes $name] ne [wire_shape $net]} {
    lappend rewired $name
  }
}
# Each changed net with its driver and length, for the reach of the spares that drive it.
dict for {name net} $changed_nets {
  set driver "none"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver "[[$term getInst] getName] ([[[$term getInst] getMaster] getName])"
    }
  }
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  puts [format "metal_eco: net %s, %d pins, %.1f um routed, driven by %s" $name [llength [$net getITerms]] [um $length] $driver]
}

# Each new flop's chain neighbours as the netlist has them after every insertion: the cell that
# drives its scan input, through scan buffers, and the flop that its output feeds.
proc scan_predecessor {flop} {
  set net [[$flop findITerm SCD] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "none"}]
    }
    if {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
      return [$driver getName]
    }
    set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $inputs] != 1} {
      return "none"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "none"
}

set file [open $::env(STAGE_DIR)/new_flops.txt w]
puts $file "# Generated by make metal-eco (flow/metal_eco.tcl) from the change script $::env(ECO_CHANGE)"
puts $file "# NEW_FLOP SCAN_PREDECESSOR SCAN_SUCCESSOR, as the finished netlist links them"
foreach name $new_flops {
  set flop [find_inst $name]
  puts $file "$name [scan_predecessor $flop] [[[lindex [scan_successor $flop] 1] getInst] getName]"
}
close $file

foreach {list names} [list changed [dict keys $changed_nets] rewired $rewired] {
  set file [open $::env(STAGE_DIR)/$list.txt w]
  puts $file [join [lsort $names] \n]
  close $file
}

# SPARE MAP
# A spare that drives a net now and did not before is used, for the cell whose function it took or
# for a new gate. A cell that drove a net before and drives none now is left in place. The project's
# own checks read this file to tell both from faults.
set used {}
set left {}
dict for {name entry} $touched {
  lassign $entry inst before
  set after [drives_net $inst]
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_c\d+_} $name] && $master ne $tie_cell} {
    if {!$before && $after} {
      lappend used [list used $name $master [expr {[dict exists $spare_for $name] ? [dict get $spare_for $name] : "new"}]]
    } elseif {$before && !$after} {
      error "metal_eco: spare $name drove a net in the base and drives none now"
    }
  } elseif {$before && !$after} {
    lappend left [list left $name $master]
  }
}
set file [open $::env(STAGE_DIR)/spares_used.txt w]
puts $file "# Generated by make metal-eco (flow/metal_eco.tcl) from the change script $::env(ECO_CHANGE)"
puts $file "# used SPARE MASTER CELL_REPLACED_OR_new"
puts $file "# left CELL MASTER"
foreach line [concat [lsort -index 1 $used] [lsort -index 1 $left]] {
  puts $file [join $line " "]
}
close $file
puts "metal_eco: [llength $used] spares used, [llength $left] cells left with open outputs (spares_used.txt)"

puts "metal_eco: [dict size $changed_nets] nets changed and routed again (changed.txt), [llength $rewired] other nets rewired by the router (rewired.txt)"
puts "metal_eco: $markers router violations, $faults wiring faults, $antennas antenna violations"

if {$markers || $faults || $antennas} {
  write_db $::env(STAGE_DIR)/$design.faulty.odb
  error "metal_eco: $markers router violations, $faults wiring faults and $antennas antenna violations left"
}
write_def $::env(STAGE_DIR)/$design.def
write_stage
