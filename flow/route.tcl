source flow/settings.tcl
source flow/scenes.tcl

read_stage_scenes
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes

# DETAILED ROUTE
set drc_report $::env(STAGE_DIR)/drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set faults [wiring_faults]
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $markers router violations, $faults wiring faults"

# The database is written ahead of any extraction, which drops the router's patches.
if {$markers || $faults} {
  write_db $::env(STAGE_DIR)/$design.faulty.odb
  error "route: $markers router violations and $faults wiring faults left"
}
write_stage
