# RESET AND TEST MODE TREES
# Left to repair, core_rst_n and test_mode each became a chain of small buffers about every 180 um
# on the way from the west edge to the lanes (26 buffers and +0.513 ns inside the reset bound at the
# lane 3 synchronizer in release 1.1). Each port gets a trunk of repeaters along the north edge
# instead, fixed before repair and held through every repair, with a tap at each lane's reset pin.
# The buffers and inverters already on the port go, and each load takes the tap nearest to it in
# its own polarity. The tap nets stay open to repair, which pads them for hold in shift.
proc tree_walk {net inversions} {
  global tree_loads tree_cells
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> clock kind]} {
      lappend tree_loads [list $term [expr {$inversions % 2}]]
      continue
    }
    lappend tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        tree_walk [$output getNet] [expr {$inversions + ($kind eq "inv")}]
      }
    }
  }
}

# FREE SITES
# Fixed cells by row, with each SRAM in every row that it covers. Placed cells on the chosen sites
# are moved off by the detailed placement.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    continue
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

proc place_fixed {inst x y} {
  global block occupied
  set width [[$inst getMaster] getWidth]
  set step [dbu $::site_width]
  # Padding is kept on both neighbours' sides.
  set pad [expr {2 * $::cell_padding * $step}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set distance_y [expr {abs($row_y + [$box dy] / 2 - $y)}]
    if {$distance_y > [dbu 30.0]} continue
    set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    set start [expr {[$box xMin] + (max(0, min([$box dx] - $width, $x - $width / 2 - [$box xMin])) / $step) * $step}]
    for {set shift 0} {$shift < 200} {incr shift} {
      foreach candidate [list [expr {$start + $shift * $step}] [expr {$start - $shift * $step}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set cost [expr {$distance_y + abs($candidate + $width / 2 - $x)}]
        if {$best ne {} && $cost >= [lindex $best 0]} continue
        set free 1
        foreach span $taken {
          if {[lindex $span 0] < $candidate + $width + $pad && [lindex $span 1] > $candidate - $pad} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $cost $candidate $row_y [$row getOrient]]
        }
      }
    }
  }
  if {$best eq {}} {
    error "place: no free site for [$inst getName] near ([um $x], [um $y]) um"
  }
  lassign $best cost x row_y orient
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict lappend occupied $row_y [list $x [expr {$x + $width}]]
}

proc tree_cell {master name input output x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  place_fixed $inst $x $y
  return $inst
}

# TRUNKS
# Taps stand at the x of each lane's reset pin, and repeaters split every span between them into
# equal parts of at most reset_tree_spacing.
set tap_x {}
foreach lane {0 1 2 3} {
  set box [[lindex [[$block findBTerm lane${lane}_rst_n] getBPins] 0] getBBox]
  lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
}

foreach port $reset_tree_ports {
  set port_net [[$block findBTerm $port] getNet]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set trunk_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set tree_loads {}
  set tree_cells {}
  tree_walk $port_net 0
  set lane_loads [dict create]
  foreach item $tree_loads {
    lassign $item term inverted
    set load_x [lindex [[$term getInst] getLocation] 0]
    set nearest [lindex [lsort -real -index 0 [lmap lane {0 1 2 3} x $tap_x {list [expr {abs($x - $load_x)}] $lane}]] 0 1]
    dict lappend lane_loads [list $nearest $inverted] $term
    $term disconnect
  }
  foreach inst $tree_cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
      $term disconnect
      if {$net ne $port_net && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  set index 0
  set span [odb::dbNet_create $block ${port}_span_$index]
  set trunk [list [tree_cell $reset_tree_cell ${port}_trunk_$index $port_net $span [$box xMax] $trunk_y]]
  set trunk_nets [list $port_net $span]
  set last_x [$box xMax]
  foreach lane {0 1 2 3} x $tap_x {
    set parts [expr {int(ceil(($x - $last_x) / double([dbu $reset_tree_spacing])))}]
    for {set part 1} {$part < $parts} {incr part} {
      set next [odb::dbNet_create $block ${port}_span_[incr index]]
      lappend trunk [tree_cell $reset_tree_cell ${port}_trunk_$index $span $next \
        [expr {round($last_x + ($x - $last_x) * $part / double($parts))}] $trunk_y]
      lappend trunk_nets $next
      set span $next
    }
    foreach inverted {0 1} master [list $reset_tree_tap_buffer $reset_tree_tap_inverter] suffix {"" _inv} {
      if {![dict exists $lane_loads [list $lane $inverted]]} continue
      set leaf [odb::dbNet_create $block ${port}_leaf_$lane$suffix]
      tree_cell $master ${port}_tap_$lane$suffix $span $leaf $x [expr {$trunk_y + [dbu $reset_tree_tap_rise]}]
      foreach term [dict get $lane_loads [list $lane $inverted]] {
        $term connect $leaf
      }
    }
    if {$lane < 3} {
      set next [odb::dbNet_create $block ${port}_span_[incr index]]
      lappend trunk [tree_cell $reset_tree_cell ${port}_trunk_$index $span $next $x $trunk_y]
      lappend trunk_nets $next
      set span $next
    }
    set last_x $x
  }
  foreach net $trunk_nets {
    $net setDoNotTouch 1
  }
  puts [format "place: %s trunk of %d repeaters along y %.2f um, %d taps for %d loads, %d buffers and inverters removed" \
    $port [llength $trunk] [um $trunk_y] [dict size $lane_loads] [llength $tree_loads] [llength $tree_cells]]
}
global_connect
