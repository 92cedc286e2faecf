source flow/settings.tcl

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set flop [$block findInst $::env(FAULT_INSTANCE)]
if {$flop eq "NULL"} {
  error "fault: no instance $::env(FAULT_INSTANCE)"
}

# FAR END OF THE ROW
# The flop takes the place of fill and decap cells at the far end of its own row, nearest the core
# edge, so that the layout stays legal and only its own nets change.
proc is_fill {inst} {
  set master [$inst getMaster]
  expr {[$master isFiller] || [string match *__decap_* [$master getName]] || [string match *__fill_* [$master getName]]}
}

set core [$block getCoreArea]
lassign [$flop getLocation] x y
set width [[$flop getMaster] getWidth]
set east [expr {$x - [$core xMin] < [$core xMax] - $x}]
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getBBox] yMin] == $y && $inst ne $flop} {
    lappend row_cells $inst
  }
}

set place {}
set fills [lsort -integer -index 0 [lmap inst $row_cells {
  expr {[is_fill $inst] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
if {$east} {
  set fills [lreverse $fills]
}
foreach item $fills {
  lassign $item left
  set right [expr {$left + $width}]
  if {$right > [$core xMax]} continue
  set covered {}
  foreach inst $row_cells {
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left} {
      lappend covered $inst
    }
  }
  if {[llength [lmap inst $covered { expr {[is_fill $inst] ? [continue] : $inst} }]] == 0} {
    set place [list $left $covered]
    break
  }
}
if {$place eq {}} {
  error "fault: no room among the fill cells of the row of [$flop getName]"
}

# REROUTE
global_route -start_incremental
lassign $place far_x covered
foreach inst $covered {
  odb::dbInst_destroy $inst
}
$flop setLocation $far_x $y
set nets {}
foreach term [$flop getITerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts [format "fault: %s moved from x %.1f to %.1f um in place of %d fill cells, %d nets routed again" [$flop getName] \
  [um $x] [um $far_x] [llength $covered] [llength $nets]]
global_route -end_incremental
set drc_report [file rootname $::env(FAULT_DB_OUT)].drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set faults [wiring_faults]
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "fault: $markers router violations, $faults wiring faults"

# DATABASE AND PARASITICS
# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(FAULT_DB_OUT)
foreach {corner rules} [list slow $::env(FAULT_RULES_SLOW) fast $::env(FAULT_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef [file rootname $::env(FAULT_DB_OUT)]_$corner.spef
}
