proc stop {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

# KIT AND DATABASE
# One corner per session: its cell Liberty, the SRAMs' own view under the SDC's derates, and the
# parasitics that the finish stage extracted for that corner.
foreach name {TIMING_DB TIMING_MODE TIMING_SDC TIMING_CORNER TIMING_LIB TIMING_SPEF TECH_LEF CELL_LEF MACRO_LEFS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set timing_db $::env(TIMING_DB)
set timing_mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set cell_lib $::env(TIMING_LIB)
set spef $::env(TIMING_SPEF)
if {![file readable $timing_db]} {
  stop "no database at $timing_db"
}
if {![file readable $cell_lib]} {
  stop "no $corner Liberty at $cell_lib"
}
if {![file readable $spef]} {
  stop "no $corner parasitics at $spef"
}
if {[file mtime $spef] < [file mtime $timing_db]} {
  stop "the $corner parasitics at $spef are older than $timing_db"
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $cell_lib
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

# Targets are judged on extracted wires only, so a database without routes is refused.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  stop "$timing_db is not routed"
}

# CONSTRAINTS
# The SDC propagates its clocks only once it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# PARASITICS
# Every driver with a load must find its net in the file, since a missing net would be timed as bare
# pin loads. Outputs left open (unused SRAM ports, carry outputs, the tree builder's dummy loads) have
# nothing to annotate.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> listed]} {
  stop "no annotation count for $spef"
}
set drivers [lmap line [lrange [split $annotation \n] 1 end] {
  expr {[regexp {^\s+(\S+)\s*$} $line -> name] ? $name : [continue]}
}]
if {[llength $drivers] != $listed} {
  stop "the annotation report lists [llength $drivers] of $listed unannotated drivers"
}
set bare {}
foreach name $drivers {
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  stop "[llength $bare] drivers have no parasitics in $spef, the first [lindex $bare 0]"
}
puts "timing: $timing_db, mode $timing_mode, corner $corner ([file rootname [file tail $cell_lib]]), parasitics $spef"
