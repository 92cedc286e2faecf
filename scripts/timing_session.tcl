proc stop {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

# KIT AND DATABASE
# Slow corner only: the cells' ss_100C_1v60 view and the SRAMs' own view under the SDC's derates.
foreach name {TIMING_DB TIMING_MODE TIMING_SDC TIMING_SPEF TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIB MACRO_LIBS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set timing_db $::env(TIMING_DB)
set timing_mode $::env(TIMING_MODE)
if {![file readable $timing_db]} {
  stop "no database at $timing_db"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
# A DEF serves as well, as the later stages may hand over only that.
if {[file extension $timing_db] eq ".def"} {
  read_def $timing_db
} else {
  read_db $timing_db
}
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC propagates its clocks only once it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Extracted from the routed metal where there is any, else estimated from the global routes,
# else from the placement.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}

if {$routed} {
  set spef $::env(TIMING_SPEF)
  if {![file exists $spef] || [file mtime $spef] < [file mtime $timing_db]} {
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef.new
    file rename -force $spef.new $spef
  }
  read_spef $spef
  set parasitics "extracted from the routed metal"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "timing: $timing_db, mode $timing_mode, slow corner, parasitics $parasitics"
