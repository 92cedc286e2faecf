source flow/settings.tcl

set stage_db $::env(CLASS_DB)
if {![file readable $stage_db]} {
  puts "FAIL cell classes: no database at $stage_db"
  exit 1
}
read_db $stage_db
set block [ord::get_db_block]

# CLASSES
# Each cell takes the first class whose master or name pattern it matches. The names are those that
# each step of the flow gives its cells.
set classes {
  spares        {name {^spare_c\d+_}}
  diodes        {master {__diode_}}
  antenna       {name {^(antbuf|antload)\d+$}}
  ties          {master {__conb_1$}}
  trunk         {name {^core_clk_(trunk_\d+_\d+|trunk_gate_\d+_\d+|gate_trunk_\d+_\d+|(gate_)?tap_\d+(_\d+)?_(pad|lead)\d+)$}}
  tree          {name {^clkbuf_}}
  repeaters     {name {_clock_repeater\d+$}}
  gate_copies   {name {_clock_gate\.u_gate_(bank\d+|group\d+)$}}
  gate_leads    {name {_gate_lead\d+$}}
  gate_leaves   {name {\.u_gate(_\w+)?_leaf\d+$}}
  balance       {name {^clock_balance_\d+$}}
  ports         {name {^(input|output)\d+$}}
  hold          {name {^hold\d+$}}
  test          {name {_scan_enable\d+$}}
  repair        {name {^(rebuffer|load_slew|max_cap|max_length|split|clone)\d+$}}
  remapped      {name {^remap\d+$}}
  synthesized   {name {^_\d+_$|\$|^u_}}
}
set labels {
  spares        "spare cells"
  diodes        "antenna diodes"
  antenna       "antenna repeaters and loads"
  ties          "tie cells"
  trunk         "clock trunk and tap cells"
  tree          "clock tree builder"
  repeaters     "clock branch repeaters"
  gate_copies   "clock gate copies"
  gate_leads    "clock gate delay buffers"
  gate_leaves   "clock gate leaves"
  balance       "clock balance buffers"
  ports         "port buffers"
  hold          "hold buffers"
  test          "scan_en and test_mode buffers"
  repair        "setup and electrical repair"
  remapped      "restructured logic"
  synthesized   "synthesized cells"
  other         "unknown"
}

# The scan_en and test_mode trees are found by their connections, since repair built them with its
# own names while their case was lifted.
set test_cells [dict create]
foreach port {scan_en test_mode} {
  foreach inst [lindex [test_tree $port] 0] {
    dict set test_cells [$inst getName] 1
  }
}

proc classify {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {class rule} $::classes {
    lassign $rule kind pattern
    if {$class eq "repair" && [dict exists $::test_cells $name]} {
      return test
    }
    if {[regexp -- $pattern [expr {$kind eq "master" ? $master : $name}]]} {
      return $class
    }
  }
  return other
}

# COUNT
# Taps, decap, fill and the SRAMs are left out, as in the flow's own cell count.
set counts [dict create]
set others {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match *__decap_* [$master getName]]} {
    continue
  }
  set class [classify $inst]
  dict incr counts $class
  incr total
  if {$class eq "other"} {
    lappend others [$inst getName]
  }
}

set stage [file tail [file dirname $stage_db]]
foreach {class label} $labels {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  puts [format "cells: %-13s %-30s %6d" $stage $label $count]
}
puts [format "cells: %-13s %-30s %6d" $stage total $total]

# SRAM INPUT NETS
# Antenna cells on the nets into SRAM input pins, whose gate area the LEF copies assume.
set sram_nets 0
set sram_antenna 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL"} continue
    incr sram_nets
    foreach other [$net getITerms] {
      if {[classify [$other getInst]] in {diodes antenna}} {
        incr sram_antenna
      }
    }
  }
}
puts "cells: $stage antenna cells on SRAM input nets $sram_antenna, over $sram_nets nets"

if {[llength $others]} {
  puts "FAIL cell classes: [llength $others] cells of no class, the first [lindex $others 0]"
  exit 1
}
puts "PASS cell classes: $stage"
