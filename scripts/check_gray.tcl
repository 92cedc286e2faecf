set check_name gray
source [file join [file dirname [info script]] timing_session.tcl]

# BUSES
# Each bus runs from its Gray register to the first stage of its synchronizer, five bits wide.
set width 5
set max_limit $::env(GRAY_MAX_NS)
set spread_limit $::env(GRAY_SPREAD_NS)
set buses {}
foreach lane {0 1 2 3} {
  lappend buses u_lane$lane.write_gray u_lane$lane.u_write_ptr_sync
  lappend buses u_lane$lane.read_gray u_lane$lane.u_read_ptr_sync
  lappend buses u_lane$lane.peak_gray u_lane$lane.u_peak_sync
}

# SPARE MAP
# After a metal-only ECO a Gray or synchronizer flop may stand on a spare, which then goes by the
# name of the flop it replaced, and the replaced flop, whose outputs are open, is left out.
set moved [dict create]
set left_cells [dict create]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
  source [file join [file dirname [info script]] spare_map.tcl]
  if {[catch {read_spare_map $::env(SPARE_MAP)} map]} {
    stop $map
  }
  dict for {spare entry} [dict get $map used] {
    if {[lindex $entry 1] ne "new"} {
      dict set moved $spare [string map {\\ {}} [lindex $entry 1]]
    }
  }
  dict for {cell master} [dict get $map left] {
    dict set left_cells [string map {\\ {}} $cell] $master
  }
}

proc netlist_name {name} {
  expr {[dict exists $::moved $name] ? [dict get $::moved $name] : $name}
}

proc first_stage_pins {sync} {
  set pins {}
  foreach pin [get_pins -quiet "$sync.stage\\\[0\\\]*/D"] {
    if {![dict exists $::left_cells [string map {\\ {}} [get_full_name [get_property $pin instance]]]]} {
      lappend pins $pin
    }
  }
  dict for {spare cell} $::moved {
    if {[string match "$sync.stage\\\[0\\\]*" $cell]} {
      lappend pins {*}[get_pins -quiet "$spare/D"]
    }
  }
  return $pins
}

# PATHS
# The worst late path to each first-stage D pin. A bit's delay runs from the clock pin of its
# launching flop to the D pin, so clock latency is left out as the bound's -ignore_clock_latency
# leaves it out.
set endpoints {}
foreach {source sync} $buses {
  lappend endpoints {*}[first_stage_pins $sync]
}
if {[llength $endpoints] == 0} {
  stop "no first-stage synchronizer pins found"
}
set delays [dict create]
foreach path_end [find_timing_paths -to $endpoints -path_delay max -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
  set start [netlist_name [get_full_name [get_property [[[$path_end path] start_path] pin] instance]]]
  set delay [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]]
  dict set delays [get_full_name [$path_end pin]] [list $start $delay [$path_end is_path_delay]]
}

# REPORT
set failures 0
dict for {spare cell} $moved {
  foreach {source sync} $buses {
    if {[string match "$source\\\[*" $cell] || [string match "$sync.stage\\\[0\\\]*" $cell]} {
      puts "gray: $cell stands on $spare"
    }
  }
}
foreach {source sync} $buses {
  set pins [lsort [lmap pin [first_stage_pins $sync] { get_full_name $pin }]]
  if {[llength $pins] != $width} {
    puts "gray: $source -> $sync, $corner corner, [llength $pins] first-stage D pins, expected $width: FAIL"
    incr failures
    continue
  }
  set bits {}
  set faults {}
  foreach pin $pins {
    if {![dict exists $delays $pin]} {
      lappend faults "no path to $pin"
      continue
    }
    lassign [dict get $delays $pin] start delay bounded
    if {![string match "$source\\\[*" $start]} {
      lappend faults "$pin is launched from $start"
    }
    if {!$bounded} {
      lappend faults "$pin has no max delay bound"
    }
    lappend bits $delay
  }
  if {[llength $faults] > 0} {
    puts "gray: $source -> $sync, $corner corner, [join $faults {, }]: FAIL"
    incr failures
    continue
  }
  set longest [tcl::mathfunc::max {*}$bits]
  set spread [expr {$longest - [tcl::mathfunc::min {*}$bits]}]
  set verdict [expr {$longest <= $max_limit && $spread <= $spread_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "gray: %-19s -> %-26s %-4s max %.3f ns, spread %.3f ns, limits %.1f and %.1f ns: %s" \
    $source $sync $corner $longest $spread $max_limit $spread_limit $verdict]
}

if {$failures > 0} {
  puts "FAIL gray $corner: $failures of [expr {[llength $buses] / 2}] buses"
  exit 1
}
puts "PASS gray $corner: [expr {[llength $buses] / 2}] buses"
