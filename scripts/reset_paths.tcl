set check_name resets
source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(RESET_AIM_NS)]} {
  stop "RESET_AIM_NS is not set"
}

proc path_line {path_end} {
  set pins [lmap point [get_property $path_end points] { get_property $point pin }]
  set buffers 0
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set cell [get_cells [file dirname [get_full_name $pin]]]
    if {[regexp {__(clk)?(buf|inv)_\d+$} [get_property $cell ref_name]]} {
      incr buffers
    }
  }
  format "%+.3f ns  %s -> %s  %d pins, %d buffers and inverters" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] [llength $pins] $buffers
}

# PORT PATHS
# Worst setup path from each reset, test mode and scan enable pin. A pin held by case analysis in
# this mode has no path, which is written as such.
set ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n ring_rst_n test_mode scan_en}
set found 0
set worst {}
proc judge {slack what} {
  if {$::worst eq {} || $slack < [lindex $::worst 0]} {
    set ::worst [list $slack $what]
  }
}
foreach port $ports {
  if {[get_ports -quiet $port] eq ""} {
    stop "no port $port"
  }
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 5 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "resets: $timing_mode $port: no timed path"
    continue
  }
  incr found
  foreach path_end $ends {
    puts "resets: $timing_mode $port: [path_line $path_end]"
    if {$port ni {test_mode scan_en}} {
      judge [get_property $path_end slack] "$port to [get_full_name [get_property $path_end endpoint]]"
    }
  }
}

# RECOVERY AND REMOVAL
# The synchronizers' outputs into every asynchronous reset pin.
foreach delay {max min} check {recovery removal} {
  set ends [find_timing_paths -path_group asynchronous -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
  if {![llength $ends]} {
    stop "no $check check in mode $timing_mode"
  }
  foreach path_end $ends {
    puts "resets: $timing_mode $check: [path_line $path_end]"
    if {$check eq "recovery"} {
      judge [get_property $path_end slack] "recovery at [get_full_name [get_property $path_end endpoint]]"
    }
  }
}
# HELD PINS
# test_mode and scan_en are constant in both modes, so their trees are measured with the case taken
# off: buffers and inverters in the fanout tree, its depth, and the latest arrival at a load from the
# pin at time zero.
proc tree_depth {net depth} {
  global tree_cells tree_loads
  set deepest $depth
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      lappend tree_loads "[$inst getName]/[[$term getMTerm] getName]"
      continue
    }
    incr tree_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set deepest [expr {max($deepest, [tree_depth [$output getNet] [expr {$depth + 1}]])}]
      }
    }
  }
  return $deepest
}
if {$timing_mode eq "func"} {
  foreach port {test_mode scan_en} {
    set tree_cells 0
    set tree_loads {}
    set depth [tree_depth [[$block findBTerm $port] getNet] 0]
    unset_case_analysis [get_ports $port]
    set_input_delay 0.0 -clock core_clk [get_ports $port]
    set latest 0.0
    foreach name $tree_loads {
      set pin [get_pins [string map {\[ \\[ \] \\]} $name]]
      foreach edge {rise fall} {
        set latest [expr {max($latest, [get_property $pin arrival_max_$edge])}]
      }
    }
    if {$latest == 0.0} {
      stop "no timed load on $port with its case taken off"
    }
    puts [format "resets: tree %s: %d buffers and inverters, depth %d, latest load %.3f ns" $port $tree_cells $depth $latest]
  }
}

if {$timing_mode eq "func" && !$found} {
  stop "no reset pin has a timed path in mode func"
}
set aim $::env(RESET_AIM_NS)
lassign $worst slack what
if {$slack < $aim} {
  puts [format "FAIL resets %s: worst reset path %+.3f ns (%s), under the %.1f ns aim" $timing_mode $slack $what $aim]
  exit 1
}
puts [format "PASS resets %s: worst reset path %+.3f ns (%s), aim %.1f ns" $timing_mode $slack $what $aim]
