proc stop {message} {
  puts "FAIL model comparison: $message"
  exit 1
}

foreach name {COMPARE_SIDE COMPARE_CORNER COMPARE_LIB COMPARE_OUT TECH_LEF DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set design $::env(DESIGN)

if {$side eq "block"} {
  # BLOCK
  # The finished database with the corner's cells, SPEF and the block's own constraints, drivers
  # included, as the sign-off times it.
  foreach name {COMPARE_DB COMPARE_SPEF CELL_LEF MACRO_LEFS MACRO_LIBS FUNC_SDC} {
    if {![file readable [lindex $::env($name) 0]]} {
      stop "no file for $name"
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(COMPARE_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $::env(COMPARE_DB)
  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set latency_options {}

} elseif {$side eq "model"} {
  # MODEL
  # The abstract and the timing model as one instance in a wrapper with the same ports, timed with
  # the hand-off constraints of the corner. The corner's cells give the input drivers.
  foreach name {COMPARE_MODEL COMPARE_LEF COMPARE_NETLIST COMPARE_SDC} {
    if {![file readable $::env($name)]} {
      stop "no file for $name"
    }
  }
  set file [open $::env(COMPARE_NETLIST)]
  set names {}
  set declarations {}
  while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
  }
  close $file
  if {![llength $declarations]} {
    stop "no ports in $::env(COMPARE_NETLIST)"
  }
  set wrapper $::env(COMPARE_OUT).wrapper.v
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $file "endmodule"
  close $file

  read_lef $::env(TECH_LEF)
  read_lef $::env(COMPARE_LEF)
  read_liberty $::env(COMPARE_LIB)
  read_liberty $::env(COMPARE_MODEL)
  read_verilog $wrapper
  link_design ${design}_wrapper
  set view_corner $corner
  read_sdc $::env(COMPARE_SDC)
  set latency_options -include_internal_latency
} else {
  stop "unknown side $side"
}

# PORTS
# The worst setup and hold slack of the paths from each input and to each output. Clock pins and the
# inputs under case analysis start no data path.
proc worst {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  format %.3f $worst
}

set lines {}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
  if {[regexp {_clk$|^test_mode$|^scan_en$} $port]} continue
  foreach bound {max min} {
    lappend lines "input $port $bound [worst -from [get_ports $port] -path_delay $bound]"
  }
}
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
  foreach bound {max min} {
    lappend lines "output $port $bound [worst -to [get_ports $port] -path_delay $bound]"
  }
}

# CLOCKS
# Rising-edge latency to the registers, for the model with the clock tree delay that its library
# gives, once with the derates and once without.
proc clock_latencies {kind options} {
  set lines {}
  with_output_to_variable text { report_clock_latency {*}$options -digits 3 }
  foreach block [lrange [split [string map [list "\nClock " "\x01"] "\n$text"] "\x01"] 1 end] {
    set clock [lindex [split $block] 0]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $block -> shortest longest]} {
      stop "no rising latency of $clock"
    }
    lappend lines "$kind $clock min [format %.3f $shortest]" "$kind $clock max [format %.3f $longest]"
  }
  return $lines
}

lappend lines {*}[clock_latencies clock $latency_options]
foreach edge {-early -late} {
  set_timing_derate $edge 1.0 -cell_delay
  set_timing_derate $edge 1.0 -net_delay
}
lappend lines {*}[clock_latencies nominal $latency_options]

set file [open $::env(COMPARE_OUT) w]
puts $file [join $lines \n]
close $file
puts "compare: $side $corner, [llength $lines] figures in $::env(COMPARE_OUT)"
