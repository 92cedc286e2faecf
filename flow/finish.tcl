source flow/settings.tcl
source flow/scenes.tcl

read_stage_scenes
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes

# FILL
# Decap cells take the gaps first and plain fill the rest. Both carry only their rails on met1, which
# the router's checker confirms below. The hard blockages beside the spare cells go first, so that
# fill takes their sites as well.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

set drc_report $::env(STAGE_DIR)/drc.rpt
detailed_route -check_only -output_drc $drc_report
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "finish: $markers router violations after fill"
if {$markers} {
  error "finish: $markers router violations after fill"
}

# ANTENNAS
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "finish: $antennas antenna violations"
if {$antennas} {
  error "finish: $antennas antenna violations (antenna.rpt)"
}

# FINAL LAYOUT
# The cut blockages over the SRAMs served the router only and stay out of the DEF.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getType] eq "CUT"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
set physical_cells [concat $decap_cells $fill_cells $tap_cell]
write_def $::env(STAGE_DIR)/$design.def
write_verilog -remove_cells $physical_cells $::env(STAGE_DIR)/$design.v
write_stage

# PARASITICS
# The kit's rules from the sign-off extractor's calibration, maximum for the slow corner and minimum
# for the fast one.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(STAGE_DIR)/${design}_$corner.spef
}
foreach {scene mode} $scenes {
  read_spef -corner $scene $::env(STAGE_DIR)/${design}_[lindex [split $scene _] 1].spef
}

# SRAM ADDRESS AND MASK PINS
# The constraints cannot give a pin a limit of its own, so the limit comes from the Liberty copies,
# which the layout and the sign-off both read. This stage stops where the extracted wires leave one of
# these pins over it.
set sram_limit $::env(SRAM_PIN_SLEW)
set sram_worst 0.0
set sram_worst_pin ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {![regexp {^(addr|wmask)} $name] || [$term getNet] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/$name] slew_max]
    if {$slew > $sram_worst} {
      set sram_worst $slew
      set sram_worst_pin [$inst getName]/$name
    }
  }
}
puts [format "finish: SRAM address and mask pins, slowest edge %.3f ns at %s, limit %.2f ns" $sram_worst $sram_worst_pin $sram_limit]
if {$sram_worst > $sram_limit} {
  error "finish: SRAM pin $sram_worst_pin has a $sram_worst ns edge, over $sram_limit ns"
}

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
report_scenes extracted
report_clock_trees extracted
report_area final

# Clock figures without the derates as well, as the clocking plan counts latency and skew.
foreach mode {func shift} {
  set_mode $mode
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
  }
}
report_clock_trees underated
