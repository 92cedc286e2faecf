set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)]
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)

# REGISTERS
# Sign-off's RTL check pairs registers by name, so none may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES AND CONSTRAINTS
read_rtl -top $::env(DESIGN) {*}$::env(RTL)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(FUNC_SDC)

# Kit cells placed by the wrappers (clock gates, clock muxes) stay even where an input is constant.
set kit_cells [get_cells -hier -filter "defined(liberty_cell) && is_macro == 0"]
if {[llength $kit_cells]} {
  set_dont_touch $kit_cells
}

# BUILD
synthesize -stages $::env(SYNTH_DIR)/stages
report_results
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/paths.rpt
write_netlist $::env(SYNTH_DIR)/$::env(DESIGN).v
