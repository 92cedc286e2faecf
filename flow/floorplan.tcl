source flow/settings.tcl

read_kit
read_verilog $::env(STAGE_INPUT)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Flops count at the area of their scan twins, which the scan stage swaps in.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# A mistyped outline stops here: the core must be whole rows and sites, and the die keep its aspect.
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  error [format "floorplan: core of %.3f rows and %.3f sites" $rows $sites]
}
if {abs($die_width / $die_height / $die_aspect - 1.0) > 0.01} {
  error [format "floorplan: die %.2f x %.2f um is not %.1f:1" $die_width $die_height $die_aspect]
}

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/make_tracks.tcl
set_layout_rules

# STARTING UTILIZATION
# A netlist whose area has moved this far from the one the outline was frozen for is a change of
# plan, so the run stops here rather than at the floorplan check after placement, where the repair
# buffers add about a point more.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f), %d rows of %d sites" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0 [expr {round($rows)}] [expr {round($sites)}]]
puts [format "floorplan: cells %.0f um2 (scan-ready), SRAMs %.0f um2, utilization %.2f %%" \
  $cell_area $macro_area $utilization]
if {abs($utilization - $floorplan_utilization) > $utilization_tolerance} {
  error [format "floorplan: starting utilization %.2f %% is more than %.1f points from %.1f %%" \
    $utilization $utilization_tolerance $floorplan_utilization]
}

# SRAM ROW
proc find_macro {name} {
  set found {}
  foreach inst $::macros {
    set inst_name [$inst getName]
    if {$inst_name eq $name || [string match "$name.*" $inst_name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $name"
  }
  return [lindex $found 0]
}

set west_row [lmap name $macro_west_group { find_macro $name }]
set east_row [lmap name $macro_east_group { find_macro $name }]
if {[llength $macros] != [llength $west_row] + [llength $east_row]} {
  error "floorplan: the design has [llength $macros] SRAMs, the plan places [expr {[llength $west_row] + [llength $east_row]}]"
}

# The channels between SRAMs and at both row ends take up to macro_channel_max each, and the centre
# gap between the groups gets what is left.
set row_width 0.0
foreach inst [concat $west_row $east_row] {
  set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]]}]
}
set spare [expr {$core_width - $row_width}]
set inner [expr {[llength $west_row] + [llength $east_row] - 2}]
set channels [expr {$inner + 2}]
set channel [expr {min($macro_channel_max, ($spare - $macro_centre_min) / $channels)}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $macro_channel_min} {
  error [format "floorplan: SRAM channels of %.1f um, under %.1f um" $channel $macro_channel_min]
}
set centre [expr {$spare - $channels * $channel}]
puts [format "floorplan: SRAM channels %.2f um, centre gap %.2f um" $channel $centre]

# Each top edge lies macro_top_offset above a multiple of macro_pitch_y, clear of the band.
proc place_sram {inst x} {
  set height [um [[$inst getMaster] getHeight]]
  set lowest_top [expr {$::core_y0 + $::macro_band + $::macro_halo + $height}]
  set steps [expr {ceil(($lowest_top - $::macro_top_offset) / $::macro_pitch_y)}]
  set top [expr {$steps * $::macro_pitch_y + $::macro_top_offset}]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::macro_orient -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "floorplan: %s at (%.3f, %.3f) %s, top edge %.3f" [$inst getName] $x $y $::macro_orient $top]
}

set x [expr {$core_x0 + $channel}]
foreach inst $west_row {
  place_sram $inst $x
  set x [expr {$x + [um [[$inst getMaster] getWidth]] + $channel}]
}
set gap_x0 [expr {$x - $channel}]
set x [expr {$gap_x0 + $centre}]
set gap_x1 $x
foreach inst $east_row {
  place_sram $inst $x
  set x [expr {$x + [um [[$inst getMaster] getWidth]] + $channel}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REVISION TIES
# The identity's revision bits come from tie cells that a metal-only change rewires, so each keeps
# its name and its single load to the end.
foreach inst [$block getInsts] {
  if {[string first u_regs.g_revision [$inst getName]] == 0} {
    $inst setDoNotTouch 1
  }
}

# PORT-1 TIES
# Each tie of an SRAM pin gets a tie of its own, set on a free site just outside the SRAM beside its pin.
repair_tie_fanout -separation 2.0 $tie_cell/LO
repair_tie_fanout -separation 2.0 $tie_cell/HI

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_is_free {taken x0 x1} {
  foreach span $taken {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

proc place_tie {tie px py} {
  set width [[$tie getMaster] getWidth]
  set step [dbu $::site_width]
  set pad [expr {$::tie_padding * $step}]
  set reach [dbu 20.0]
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set distance_y [expr {abs($y + [$box dy] / 2 - $py)}]
    if {$distance_y > $reach || $px < [$box xMin] - $reach || $px > [$box xMax] + $reach} continue
    set taken [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
    set offset [expr {max(0, min([$box dx] - $width, $px - [$box xMin]))}]
    set x [expr {[$box xMin] + ($offset / $step) * $step}]
    for {set shift 0} {$shift < 40} {incr shift} {
      foreach candidate [list [expr {$x + $shift * $step}] [expr {$x - $shift * $step}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set cost [expr {$distance_y + abs($candidate - $px)}]
        if {$best ne {} && $cost >= [lindex $best 0]} continue
        if {[site_is_free $taken [expr {$candidate - $pad}] [expr {$candidate + $width + $pad}]]} {
          set best [list $cost $candidate $y [$row getOrient]]
        }
      }
    }
  }
  if {$best eq {}} {
    error "floorplan: no free site for [$tie getName]"
  }
  lassign $best cost x y orient
  $tie setOrient $orient
  $tie setLocation $x $y
  $tie setPlacementStatus FIRM
  dict lappend ::occupied $y [list $x [expr {$x + $width}]]
}

set macro_ties 0
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ne $tie_cell} continue
  foreach term [$tie getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isOutputSignal]} continue
    set loads [lsearch -all -inline -not [$net getITerms] $term]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set pin [[lindex $loads 0] getBBox]
    set macro_box [[[lindex $loads 0] getInst] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set clear [dbu [expr {$macro_halo + 1.0}]]
    set sides [list \
      [list [expr {$py - [$macro_box yMin]}] $px [expr {[$macro_box yMin] - $clear}]] \
      [list [expr {[$macro_box yMax] - $py}] $px [expr {[$macro_box yMax] + $clear}]] \
      [list [expr {$px - [$macro_box xMin]}] [expr {[$macro_box xMin] - $clear - [[$tie getMaster] getWidth]}] $py] \
      [list [expr {[$macro_box xMax] - $px}] [expr {[$macro_box xMax] + $clear}] $py]]
    set side [lindex [lsort -integer -index 0 $sides] 0]
    place_tie $tie [lindex $side 1] [lindex $side 2]
    incr macro_ties
  }
}
puts "floorplan: $macro_ties SRAM ties placed beside their pins"

# CHANNEL BLOCKAGES
# Soft blockages keep the placer's logic out of the SRAM channels, the centre gap and the band below
# the row, where global routes would overflow at the channel mouths. Buffers and legalisation may
# still use them. Logic in the centre gap sent some 770 nets through its 297 um mouth, so the readout
# sits above the mouth and only the result stream runs down the gap.
set row_insts [concat $west_row $east_row]
set row_top 0
foreach inst $row_insts {
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set edges [list [dbu $core_x0]]
foreach inst $row_insts {
  set box [$inst getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [dbu $core_x1]
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block $left [dbu $core_y0] $right $row_top]
  $blockage setSoft
}
foreach inst $row_insts {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [dbu $core_y0] [$box xMax] [$box yMin]]
  $blockage setSoft
}

# A band above each SRAM keeps cells off its port-0 pins. Packed up to the halo, the logic left too
# few horizontal tracks along the north edges for the routes to the data pins.
foreach inst $row_insts {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [dbu $macro_pin_band]}]]
  $blockage setSoft
}

# PINS
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
  }
  return $found
}

set placed_ports {}
foreach lane {0 1 2 3} {
  set centre_x [expr {$die_width * (2 * $lane + 1) / 8.0}]
  set names [ports [list lane${lane}_clk lane${lane}_rst_n lane${lane}_ctrl lane${lane}_valid lane${lane}_data*]]
  set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" \
    [expr {$centre_x - $lane_pin_span / 2}] [expr {$centre_x + $lane_pin_span / 2}]]
  set_io_pin_constraint -pin_names $names -group -order
  lappend placed_ports {*}$names
}

set names [ports core_clk]
set_io_pin_constraint -pin_names $names -region [format "top:%.2f-%.2f" \
  [expr {$die_width / 2 - 5.0}] [expr {$die_width / 2 + 5.0}]]
lappend placed_ports {*}$names

set names [ports {result_data* result_valid result_last result_ready trigger}]
set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" \
  [expr {$gap_x0 + $macro_halo + 10.0}] [expr {$gap_x1 - $macro_halo - 10.0}]]
set_io_pin_constraint -pin_names $names -group -order
lappend placed_ports {*}$names

set west_region [format "left:%.2f-%.2f" [expr {[um $row_top] + 20.0}] [expr {$die_height - 20.0}]]
foreach group {{ring_clk ring_rst_n ring_in_* ring_out_*} {core_rst_n test_mode scan_en} {scan_in* scan_out*}} {
  set names [ports $group]
  set_io_pin_constraint -pin_names $names -region $west_region
  set_io_pin_constraint -pin_names $names -group
  lappend placed_ports {*}$names
}

set all_ports [lmap port [get_ports *] { get_full_name $port }]
set loose [lmap name $all_ports { expr {$name in $placed_ports ? [continue] : $name} }]
if {[llength $loose]} {
  error "floorplan: ports without a place in the plan: $loose"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# RELEASE 1.0 PIN POSITIONS
# Each pin keeps the shape that the placer gave it and is moved to the centre and layer that
# release 1.0 gave it, so that the block drops into the chip in place of that release. The placer
# alone moved core_clk by 8.3 um and the scan outputs, which follow the netlist's chain order
# (run 33). The shape is moved as it is, since place_pin rounds a pin's half length to the grid and
# left the top and bottom pins 2 nm outside the die, off the routing grid (run 35).
set pin_table [open flow/pin_positions.txt]
set moved 0
foreach line [split [read $pin_table] \n] {
  if {![regexp {^(north|south|east|west)\s+\d+\s+(\S+)\s+(met\d)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> edge name layer x y]} continue
  # The supply pins are the ends of the straps, which the power grid makes.
  if {$name in {VPWR VGND}} continue
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "floorplan: release 1.0 pin $name is not a port"
  }
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set shift_x [expr {[dbu $x] - ([$box xMin] + [$box xMax]) / 2}]
  set shift_y [expr {[dbu $y] - ([$box yMin] + [$box yMax]) / 2}]
  set corners [list [expr {[$box xMin] + $shift_x}] [expr {[$box yMin] + $shift_y}] \
    [expr {[$box xMax] + $shift_x}] [expr {[$box yMax] + $shift_y}]]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$corners
  $pin setPlacementStatus PLACED
  incr moved
}
close $pin_table
set signal_ports [lmap port [$block getBTerms] { expr {[$port getSigType] in {POWER GROUND} ? [continue] : $port} }]
if {$moved != [llength $signal_ports]} {
  error "floorplan: $moved of [llength $signal_ports] pins found in the release 1.0 table"
}
puts "floorplan: $moved pins at their release 1.0 positions"

# LANE REGIONS
# Each lane receiver, with both pointer domains, its synchronizers, clock mux and reset synchronizer,
# stays under its own pins, so that its Gray buses stay short. What runs far is core-side data.
# Synthesis keeps the module name on registers only, so a gate joins a lane when every register,
# SRAM and port that it feeds, up to the next register, belongs to that lane. With the registers
# alone in the region, some 740 nets crossed its lower edge and overflowed there.
proc register_owner {name} {
  if {[regexp {^u_lane(\d)[._]} $name -> lane]} {
    return lane$lane
  }
  return core
}

set gate_owners [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  set owner [register_owner [$inst getName]]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ni {CLK GATE CLK_N} && [$term getNet] ne "NULL"} {
      lappend pending [list [$term getNet] $owner]
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
    lappend pending [list [$port getNet] core]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net owner
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set gate [$term getInst]
    set master [$gate getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set name [$gate getName]
    if {[dict exists $gate_owners $name] && $owner in [dict get $gate_owners $name]} continue
    dict lappend gate_owners $name $owner
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [list [$input getNet] $owner]
      }
    }
  }
}

foreach lane {0 1 2 3} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match "u_lane${lane}\[._\]*" [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  if {![dict size $members]} {
    error "floorplan: no cells of lane $lane"
  }
  set registers [dict size $members]
  dict for {name owners} $gate_owners {
    if {$owners eq "lane$lane"} {
      dict set members $name [$block findInst $name]
    }
  }
  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set centre_x [expr {$die_width * (2 * $lane + 1) / 8.0}]
  set height [expr {ceil($area / $lane_region_density / $lane_region_width / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {$centre_x - $lane_region_width / 2}]] [dbu [expr {$core_y1 - $height}]] \
    [dbu [expr {$centre_x + $lane_region_width / 2}]] [dbu $core_y1]
  dict for {name inst} $members {
    $region addInst $inst
  }
  puts [format "floorplan: lane %d region %.0f x %.0f um for %d cells, %d of them named for the lane" \
    $lane $lane_region_width $height [dict size $members] $registers]
}

write_stage
