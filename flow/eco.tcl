source flow/settings.tcl
source flow/scenes.tcl

read_stage_scenes
set block [ord::get_db_block]
set ::clock_tree_built 1

read_modes

# PARASITICS
# As the finish stage extracts them: the kit's maximum RC rules for the slow corner and the minimum
# ones for the fast corner.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_corners {} {
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(STAGE_DIR)/${::design}_$corner.spef
  }
  foreach {scene mode} $::scenes {
    read_spef -corner $scene $::env(STAGE_DIR)/${::design}_[lindex [split $scene _] 1].spef
  }
}

# MARGINS
# The balance moves clock arrivals after the last repair, and the sign-off reads hold at the fast
# corner up to 45 ps under this extraction (run 29: +0.095 ns here, +0.051 ns in the sign-off, from
# lane2_data into its lane register in shift). Setup is repaired here too, because the routes of the
# ECO took the path from core_rst_n into lane 3 from +0.69 ns after the balance to +0.46 ns, and the
# sign-off read +0.469 ns (run 40). Two rounds repair what the first round's routes take back.
set setup_margin 0.55
set hold_margin 0.15
set rounds 2

# ECO ROUNDS
# Setup is repaired ahead of hold, so that the hold repair keeps what it gains, by cell sizes alone
# and with the Gray buses at the specification's 8.0 ns. Against the layout's 2.0 ns their +0.27 ns
# stood as the worst ends, and with every kind of move the repair resized 13 cells and then 1, which
# left a buf_1 of 0.40 ns on the path into lane 3 (run 41). The hold repair keeps the layout's Gray
# budget: with both repairs at 8.0 ns the widest Gray spread went from 0.34 ns to 0.68 ns (runs 41
# and 44), since the hold repair may then lengthen Gray bits. Detailed placement makes room for the
# new and resized cells. Those cells, and any cell that it moved, lose the wires of their nets,
# which are routed again.
for {set round 1} {$round <= $rounds} {incr round} {
  extract_corners
  report_scenes routed
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  read_modes 0
  repair_timing -setup -setup_margin $setup_margin -sequence size
  read_modes
  repair_timing -hold -hold_margin $hold_margin

  set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
  detailed_placement
  check_placement -verbose
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $places $name] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set drc_report $::env(STAGE_DIR)/drc_$round.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set faults [wiring_faults]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: round $round, [llength $changed] cells added or resized, [llength $nets] nets routed again, $markers router violations, $faults wiring faults"
  if {$markers || $faults} {
    write_db $::env(STAGE_DIR)/$design.faulty.odb
    error "eco: $markers router violations and $faults wiring faults left"
  }
}
write_stage

# The database is written ahead of this extraction, which drops the router's patches.
extract_corners
report_scenes repaired
