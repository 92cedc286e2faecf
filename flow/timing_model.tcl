source flow/settings.tcl

# ONE CORNER
# Each corner is written in a session of its own: with both loaded, the fast model takes the slow
# clock-to-output.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(VIEW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set_layout_rules
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS WITHOUT DRIVERS
# A copy of the constraints without set_driving_cell, so that no arc of the model carries the
# driver that the block's own sign-off assumes at its inputs.
set sdc_dir $::env(STAGE_DIR)/sdc_$::env(VIEW_CORNER)
file mkdir $sdc_dir
foreach sdc [glob [file dirname $::env(FUNC_SDC)]/*.sdc] {
  set file [open $sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
  close $file
  set file [open $sdc_dir/[file tail $sdc] w]
  puts -nonewline $file [join $lines \n]
  close $file
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(FUNC_SDC)]

# MODEL
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design \
  $::env(STAGE_DIR)/${design}_$::env(VIEW_CORNER).lib
