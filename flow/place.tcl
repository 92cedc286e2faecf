source flow/settings.tcl

read_stage_db
set_layout_rules
set block [ord::get_db_block]

# CONSTRAINTS
# A constraint that matches nothing is a fault of this run, not a warning.
with_output_to_variable sdc_text { read_sdc $::env(FUNC_SDC) }
puts -nonewline $sdc_text
set unmatched [regexp -all -line {not found|does nothing} $sdc_text]
if {$unmatched} {
  error "place: $unmatched constraints match nothing"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# Trunks for core_rst_n and test_mode, fixed before any repair.
source flow/reset_tree.tcl

# SCAN CHAINS
source flow/stitch.tcl

# REPAIR
# Repair leaves a port under case analysis whole, so scan_en loses its case for this step and gets a buffer tree.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# DETAILED PLACEMENT
# The SRAM ties were set by the floorplan. They move for legalisation only, so that their neighbours
# keep the padding as well.
set sram_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_cell && [$inst getPlacementStatus] eq "FIRM"} {
    lappend sram_ties $inst
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left $cell_padding -right $cell_padding
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement
foreach tie $sram_ties {
  $tie setPlacementStatus FIRM
}
check_placement -verbose
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_wns -digits 3
report_tns -digits 3
report_design_area
with_output_to_variable setup_text { check_setup -verbose }
puts -nonewline $setup_text
if {[regexp {There are (\d+) unconstrained endpoints} $setup_text -> count]} {
  error "place: $count unconstrained endpoints"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$inst getOrient] ne $macro_orient} {
    lappend faults "orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    error "place: SRAM [$inst getName]: [join $faults {, }]"
  }
}
puts "place: [llength $macros] SRAMs placed legally"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "place: $open_supplies supply pins are not on a supply net"
}
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# STATIC DROP ESTIMATE
# Supply enters only at the west and east ends of the met5 straps, as in the chip. SRAMs take
# sram_power each, cells their power at default activity, so the figure is an estimate.
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
}
set die [$block getDieArea]
foreach net [list $power_net $ground_net] volts [list $supply_volts 0.0] {
  set sources $::env(STAGE_DIR)/$net.vsrc
  set file [open $sources w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box dx] < [$die dx]} continue
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set size [um [$box dy]]
      puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {[um [$die xMin]] + $size / 2}] $y $size $volts]
      puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {[um [$die xMax]] - $size / 2}] $y $size $volts]
    }
  }
  close $file
  analyze_power_grid -net $net -vsrc $sources
}

write_def $::env(STAGE_DIR)/$design.def
write_verilog $::env(STAGE_DIR)/$design.v
write_stage
