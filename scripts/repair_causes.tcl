set check_name "repair causes"
set stage_db $::env(REPAIR_DB)
set measure_slews [expr {[info exists ::env(REPAIR_SLEWS)] && $::env(REPAIR_SLEWS)}]

# DATABASE
# Slews need the routed database, its slow parasitics and the functional constraints, which the
# timing session reads. The repair cells alone need only the database.
if {$measure_slews} {
  set ::env(TIMING_DB) $stage_db
  source scripts/timing_session.tcl
} else {
  if {![file readable $stage_db]} {
    puts "FAIL $check_name: no database at $stage_db"
    exit 1
  }
  read_db $stage_db
}
source flow/settings.tcl
set block [ord::get_db_block]
set stage [file tail [file dirname $stage_db]]
set micron [$block getDbUnitsPerMicron]

# CELL KINDS
# The repair class and the test control trees as the cell class check finds them.
set repair_pattern {^(rebuffer|load_slew|max_cap|max_length|split|clone)\d+$}
set flow_buffer_pattern {^(rebuffer|load_slew|max_cap|max_length|split|hold|input|output|antbuf|antload)\d+$|_scan_enable\d+$}
set buffer_master {__(clk)?(buf|inv|bufinv|bufbuf)_\d+$}
set register_master {__(s?e?df|dl[rx])}
set gate_master {__s?dlclkp_}

set test_cells [dict create]
foreach port {scan_en test_mode} {
  foreach inst [lindex [test_tree $port] 0] {
    dict set test_cells [$inst getName] 1
  }
}

# Flow-made buffers and inverters are looked through, up to the original driver and down to the
# original sinks.
proc passable {inst} {
  set name [$inst getName]
  expr {([regexp $::flow_buffer_pattern $name] || [dict exists $::test_cells $name])
        && [regexp $::buffer_master [[$inst getMaster] getName]]}
}

proc signal_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list inst [$term getInst]]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port [$port getName]]
    }
  }
  return {none {}}
}

# Original driver and the net it drives: a port, a cell, or nothing.
proc origin {inst} {
  set net [output_net $inst]
  while {[passable $inst]} {
    set net [signal_input $inst]
    if {$net eq "NULL"} {
      return [list none {} NULL]
    }
    lassign [driver $net] kind object
    if {$kind ne "inst"} {
      return [list $kind $object $net]
    }
    set inst $object
  }
  list inst $inst $net
}

# Sinks of an original net, through the flow's buffers: {instance pin} pairs and output ports.
proc sinks {net} {
  if {[dict exists $::sink_memo $net]} {
    return [dict get $::sink_memo $net]
  }
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue here]
    foreach term [$here getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} continue
      if {[passable $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
        continue
      }
      lappend found [list $inst [[$term getMTerm] getName]]
    }
    foreach port [$here getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName]]
      }
    }
  }
  dict set ::sink_memo $net $found
  return $found
}
set sink_memo [dict create]

# The clock port behind a register, through gates, muxes in their functional input and buffers.
proc clock_port {inst} {
  foreach pin {CLK CLK_N GATE GATE_N} {
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} break
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return ""
  }
  set net [$term getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[dict exists $::clock_memo $net]} {
      return [dict get $::clock_memo $net]
    }
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      dict set ::clock_memo [$term getNet] $object
      return $object
    }
    if {$kind ne "inst"} break
    set next NULL
    foreach pin {CLK A0 A} {
      set input [$object findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  return ""
}
set clock_memo [dict create]

proc is_register {inst} {
  regexp $::register_master [[$inst getMaster] getName]
}

# FAMILY OF A NET
proc family {kind object net} {
  if {$kind eq "none"} {
    return others
  }
  set found [sinks $net]
  set count [llength $found]
  set reset_pins 0
  set scan_pins 0
  set lane 0
  set gate_enable 0
  set port_sink 0
  foreach sink $found {
    lassign $sink inst pin
    if {$inst eq "port"} {
      set port_sink 1
      continue
    }
    if {$pin in {RESET_B SET_B}} {
      incr reset_pins
    } elseif {$pin eq "SCE"} {
      incr scan_pins
    }
    set master [[$inst getMaster] getName]
    if {$pin eq "GATE" && [regexp $::gate_master $master]} {
      set gate_enable 1
    }
    if {[is_register $inst] && [string match lane*_clk [clock_port $inst]]} {
      set lane 1
    }
  }
  if {$kind eq "port"} {
    set name $object
  } else {
    set name [$object getName]
  }
  if {$name in {scan_en test_mode} || ($count && 2 * $scan_pins > $count)} {
    return test
  }
  if {[regexp -nocase {reset|(^|[._])rst} $name] || ($count && 2 * $reset_pins > $count)} {
    return reset
  }
  if {$gate_enable} {
    return gate_enable
  }
  if {$kind eq "port" || $port_sink} {
    return port
  }
  if {$lane || ($kind eq "inst" && [is_register $object] && [string match lane*_clk [clock_port $object]])} {
    return lane
  }
  if {$count >= 33} {
    return fanout_33
  }
  if {$count >= 9} {
    return fanout_9
  }
  if {$count >= 2} {
    return fanout_2
  }
  return single
}

proc lookup {table key default} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

# Half perimeter of the box around an original driver and its sinks, in um.
proc span {kind object net} {
  set points {}
  if {$kind eq "inst"} {
    lappend points [$object getLocation]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  foreach sink [sinks $net] {
    lassign $sink inst pin
    if {$inst eq "port"} {
      set box [[$::block findBTerm $pin] getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    } else {
      lappend points [$inst getLocation]
    }
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::micron}
}

proc limit {name} {
  switch -regexp -- $name {
    {^load_slew} { return slew }
    {^max_cap} { return capacitance }
    {^max_length} { return length }
    default { return setup }
  }
}

# POWER
# The sign-off's per-instance power, where its table is given and names the same cells.
set power [dict create]
set power_file [expr {[info exists ::env(REPAIR_POWER)] ? $::env(REPAIR_POWER) : ""}]
if {$power_file ne ""} {
  if {![file readable $power_file]} {
    puts "FAIL $check_name: no power table at $power_file"
    exit 1
  }
  set table [open $power_file]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[regexp $repair_pattern [lindex $fields 0]]} {
      dict set power [lindex $fields 0] [lindex $fields 5]
    }
  }
  close $table
}

# REPAIR CELLS
set families {reset test gate_enable lane port fanout_33 fanout_9 fanout_2 single others}
set family_labels {
  reset        "reset nets"
  test         "scan_en and test_mode"
  gate_enable  "clock gate enables"
  lane         "lane clock domains"
  port         "port nets"
  fanout_33    "data, 33 sinks and more"
  fanout_9     "data, 9 to 32 sinks"
  fanout_2     "data, 2 to 8 sinks"
  single       "data, one sink"
  others       "others"
}
set limits {setup slew capacitance length}
set counts [dict create]
set areas [dict create]
set watts [dict create]
set prefixes [dict create]
set repair_masters [dict create]
set seen_nets [dict create]
set net_counts [dict create]
set spans [dict create]
set roots [dict create]
set root_nets [dict create]
set total 0
set missing_power 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $repair_pattern $name] || [dict exists $test_cells $name]} continue
  incr total
  lassign [origin $inst] kind object net
  set key [family $kind $object $net]
  set cause [limit $name]
  dict incr counts "$key $cause"
  dict incr counts "$key all"
  dict incr counts "all $cause"
  dict incr counts "all all"
  dict incr prefixes [regsub {\d+$} $name ""]
  set master [$inst getMaster]
  dict incr repair_masters [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict set areas $key [expr {[lookup $areas $key 0.0] + $area}]
  dict set areas all [expr {[lookup $areas all 0.0] + $area}]
  if {$power_file ne ""} {
    if {[dict exists $power $name]} {
      set value [dict get $power $name]
      dict set watts $key [expr {[lookup $watts $key 0.0] + $value}]
      dict set watts all [expr {[lookup $watts all 0.0] + $value}]
    } else {
      incr missing_power
    }
  }
  set root [expr {$kind eq "inst" ? [$object getName] : $kind eq "port" ? "port $object" : "none"}]
  dict incr roots $root
  if {$net eq "NULL"} continue
  set net_name [$net getName]
  if {![dict exists $seen_nets $net_name]} {
    dict set seen_nets $net_name 1
    dict incr net_counts $key
    dict set spans $key [expr {[lookup $spans $key 0.0] + [span $kind $object $net]}]
  }
  set nets [lindex [lookup $root_nets $root {{} {}}] 1]
  dict set root_nets $root [list $key [lsort -unique [concat $nets $net_name]]]
}
if {$missing_power} {
  puts "FAIL $check_name: $missing_power repair cells are not in $power_file"
  exit 1
}

# REPORT
puts "repair: $stage $stage_db, $total cells of the setup and electrical repair class"
set header [format "repair: %-26s %7s %7s %7s %7s %7s %9s %6s %8s" family setup slew cap length total "area um2" \
              nets "span um"]
if {$power_file ne ""} {
  append header [format " %8s" "uW"]
}
puts $header
foreach key [concat $families all] {
  set line [format "repair: %-26s" [expr {$key eq "all" ? "total" : [dict get $family_labels $key]}]]
  foreach cause [concat $limits all] {
    append line [format " %7d" [lookup $counts "$key $cause" 0]]
  }
  append line [format " %9.0f" [lookup $areas $key 0.0]]
  if {$key eq "all"} {
    set nets [tcl::mathop::+ 0 {*}[dict values $net_counts]]
    set spread [tcl::mathop::+ 0.0 {*}[dict values $spans]]
  } else {
    set nets [lookup $net_counts $key 0]
    set spread [lookup $spans $key 0.0]
  }
  append line [format " %6d %8.0f" $nets [expr {$nets ? $spread / $nets : 0.0}]]
  if {$power_file ne ""} {
    append line [format " %8.1f" [expr {1e6 * [lookup $watts $key 0.0]}]]
  }
  puts $line
}

puts "repair: original drivers with the most repair cells"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $roots]
foreach {root count} [lrange $ranked 0 39] {
  if {![dict exists $root_nets $root]} continue
  lassign [dict get $root_nets $root] key nets
  set fanout [tcl::mathfunc::max {*}[lmap name $nets { llength [sinks [$block findNet $name]] }]]
  puts [format "repair:   %5d cells  %-40s %3d nets, %5d sinks at most  %s" $count $root [llength $nets] $fanout \
          [dict get $family_labels $key]]
}
if {$power_file eq ""} {
  puts "repair: power not read, no power table given"
}
puts "repair: by name, [join [lmap {prefix count} $prefixes { string cat "$prefix $count" }] {, }]"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $repair_masters]
puts "repair: by cell, [join [lmap {master count} [lrange $ranked 0 15] { string cat "$master $count" }] {, }]"

# SLEWS
# Every connected cell pin at the slow corner, against the sign-off's limit of 0.75 ns.
if {$measure_slews} {
  set bands {0.25 0.50 0.75}
  set band_counts [dict create]
  set pins 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output}} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    set band over
    foreach bound $bands {
      if {$slew <= $bound} {
        set band $bound
        break
      }
    }
    dict incr band_counts $band
    incr pins
  }
  set low 0.0
  foreach band [concat $bands over] {
    set count [lookup $band_counts $band 0]
    set label [expr {$band eq "over" ? "over 0.75 ns" : [format "%.2f to %.2f ns" $low $band]}]
    puts [format "slew: %-16s %7d pins %5.1f%%" $label $count [expr {100.0 * $count / max($pins, 1)}]]
    if {$band ne "over"} {
      set low $band
    }
  }
  if {$pins == 0} {
    puts "FAIL $check_name: no pin slews on $stage_db"
    exit 1
  }
  puts [format "slew: %d pins at %s, mode %s, worst %.3f ns at %s" $pins $corner $timing_mode $worst $worst_pin]
} else {
  puts "slew: not measured on $stage_db, which is read without parasitics"
}

if {$total == 0} {
  puts "FAIL $check_name: no cell of the repair class in $stage_db"
  exit 1
}
puts "PASS $check_name: $stage, $total cells"
