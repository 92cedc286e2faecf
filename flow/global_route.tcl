source flow/settings.tcl
source flow/scenes.tcl

read_stage_scenes
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes

# The router writes no congestion report for a route without overflow, so the last run's report and
# overflowing database go first.
file delete -force $::env(STAGE_DIR)/congestion.rpt $::env(STAGE_DIR)/$design.overflow.odb

# SRAM PIN ACCESS
# Cuts are kept out of the SRAMs' outlines, so every wire meets an SRAM pin on the pin's own layer
# from outside. With a via inside an outline, the sign-off's antenna check read the wire without its
# driver's diffusion (run 47). The finish stage removes these blockages.
set tech [ord::get_db_tech]
set sram_cut_keepout {via via2 via3}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer $sram_cut_keepout {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# CLOCK TRUNK WIDTH
# The trunk's met3 wires are drawn at the layer's own width, with the double spacing kept, because
# the router runs no wider met3 wire straight past the met3 pads of the strap via stacks. At 0.4 to
# 0.6 um the west first-level arm stepped between two tracks with a met4 jog at every strap. The tree
# stage keeps the double width in its estimates, so the placement and the tree stay as they were.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "global_route: the clock_trunk routing rule is not found"
}
set met3 [$tech findLayer met3]
[$trunk_rule getLayerRule $met3] setWidth [$met3 getWidth]

# LAYER CAPACITY
foreach {layer share} $layer_reserve {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
proc route_and_count {args} {
  with_output_to_variable text { global_route -allow_congestion -verbose {*}$args }
  puts -nonewline $text
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
    error "$::env(STAGE): no overflow total in the congestion report"
  }
  set layers {}
  foreach {layer share} $::layer_reserve {
    if {![regexp -line "^$layer\\s+\\d+\\s+\\d+\\s+\\S+\\s+\\d+\\s*/\\s*\\d+\\s*/\\s*(\\d+)\\s*\$" $text -> count]} {
      error "$::env(STAGE): no overflow of $layer in the congestion report"
    }
    lappend layers "$layer $count"
  }
  puts "$::env(STAGE): overflow by layer [join $layers {, }]"
  return $overflow
}

set overflow [route_and_count -congestion_report_file $::env(STAGE_DIR)/congestion.rpt]
puts "global_route: first route, overflow $overflow"
estimate_parasitics -global_routing
report_scenes routed

# REPAIR ON GLOBAL ROUTES
# Both corners and both modes, with the hold margin of the clock tree stage. The setup margin is the
# specification's 0.5 ns: the flow's extraction reads setup about 0.06 ns under the sign-off's
# (run 29), so what meets here meets there.
# Slew and load keep a tenth of their limits in hand: a scan input at 0.74 ns here ended at 0.76 ns,
# over the 0.75 ns limit, on extracted wires.
set hold_margin 0.15
set setup_margin 0.50
set limit_margin 10                     ;# percent
keep_test_trees
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
keep_test_trees
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# BUFFER CHAINS
# A failing path that is nothing but buffers from a port was buffered after placement for short
# wires, at a buffer every 150 um or so. Its buffers go, and repair buffers it again on the global
# routes (7.5 ns from core_rst_n to the lane 3 synchronizer before, 5.1 ns after). Paths under the
# setup margin count as failing: at +0.1 ns here, that path missed by 0.073 ns at sign-off (run 33).
set chains {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 1] {
  set cells {}
  set only_buffers 1
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp {__(clk)?buf_\d+$} [get_property [get_lib_cells -of_objects $cell] name]]} {
      set only_buffers 0
      break
    }
    lappend cells [get_full_name $cell]
  }
  if {$only_buffers && [llength $cells] && [get_property [get_property [lindex [get_property $path points] 0] pin] is_port]} {
    lappend chains {*}$cells
  }
}
set chains [lsort -unique $chains]
puts "global_route: [llength $chains] buffers of failing port paths rebuilt"
global_route -start_incremental
if {[llength $chains]} {
  remove_buffers {*}$chains
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
}

# SCAN ENABLE TREE
# Case analysis keeps every repair after placement off the scan_en tree, whose nets came out at up
# to 0.87 ns on extracted wires against 0.75 ns allowed. Here it is repaired alone on the global
# routes, with its case lifted, a third of the slew limit in hand and every other net held. The
# modes are read again afterwards, which puts the case back.
set tree_nets [dict create]
foreach net [lindex [test_tree $scan_enable_port] 1] {
  dict set tree_nets [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $tree_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 30 -max_wire_length 300
foreach net $held_nets {
  $net setDoNotTouch 0
}
read_modes
keep_test_trees
legalize
set overflow [route_and_count -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt]
puts "global_route: after repair, overflow $overflow"

# The router ends its rounds early once two of them gain next to nothing, and a repair's incremental
# route left two single tracks over on met3 at the SRAM pin band (run 28). Where any is left, every
# net is routed again with the early end off, so that all nets can trade tracks.
if {$overflow > 0} {
  set overflow [route_and_count -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt]
  puts "global_route: routed again, overflow $overflow"
}

# HOT SPOTS
# Now and then a single gcell stays one track over, among data-path cells that repair has upsized
# (run 36: the CIC at (962, 852) um and a capture bank's read data at (2411, 500) um). The cells
# within spread_reach of each such gcell take spread_padding free sites on each side, are legalized
# again, and their nets are routed again. An incremental route keeps the overflow already in its
# routes, so every net is routed again where any is left. In the matched filter's coefficient
# crossing near (1580, 760) um the gcells around an overflowing one stand at 94 to 102%, so spreading
# 10 um around it only moved the overflow next door (run 83: 4, 2, 3 tracks after three rounds).
# Spreading 30 um around it cleared it in the fourth round (run 85).
set spread_reach [dbu 30.0]
set spread_padding [expr {$cell_padding + 2}]
for {set round 1} {$round <= 5 && $overflow > 0} {incr round} {
  set report [open $::env(STAGE_DIR)/congestion.rpt]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
  close $report
  set crowded [dict create]
  foreach {whole x0 y0 x1 y1} $boxes {
    set left [expr {[dbu $x0] - $spread_reach}]
    set bottom [expr {[dbu $y0] - $spread_reach}]
    set right [expr {[dbu $x1] + $spread_reach}]
    set top [expr {[dbu $y1] + $spread_reach}]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        dict set crowded $inst 1
      }
    }
  }
  if {![dict size $crowded]} {
    error "global_route: no cells found at the overflowing gcells"
  }
  foreach inst [dict keys $crowded] {
    dpl::set_padding_inst $inst $spread_padding $spread_padding
  }
  global_route -start_incremental
  legalize
  set overflow [route_and_count -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt]
  if {$overflow > 0} {
    set overflow [route_and_count -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt]
  }
  puts "global_route: hot spots, round $round, [dict size $crowded] cells spread, overflow $overflow"
}

# ANTENNAS
# A ratio margin of 30 % leaves room for what the detailed routes add to the global ones.
set antenna_diode sky130_fd_sc_hd__diode_2
repair_antennas $antenna_diode -ratio_margin 30
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
report_scenes repaired
report_clock_trees repaired
report_area repaired
write_def $::env(STAGE_DIR)/$design.def

# OVERFLOW
# Overflow is counted against the capacity left after the layer reserve. Detailed routing starts only
# from global routes without it, so a layout that overflows stops here and is kept under its own name.
puts "global_route: final overflow $overflow tracks"
if {$overflow > 0} {
  write_db $::env(STAGE_DIR)/$design.overflow.odb
  error "global_route: $overflow tracks of overflow left (congestion.rpt), so detailed routing is not started"
}
write_stage
