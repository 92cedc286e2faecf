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

# PATHS
# The worst late path to each first-stage D pin. A bit's delay runs from the clock pin of its
# launching flop to the D pin, so clock latency is left out as the bound's -ignore_clock_latency
# leaves it out.
set endpoints {}
foreach {source sync} $buses {
  lappend endpoints {*}[get_pins -quiet "$sync.stage\\\[0\\\]*/D"]
}
if {[llength $endpoints] == 0} {
  stop "no first-stage synchronizer pins found"
}
set delays [dict create]
foreach path_end [find_timing_paths -to $endpoints -path_delay max -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_full_name [get_property [[[$path_end path] start_path] pin] instance]]
  set delay [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]]
  dict set delays [get_full_name [$path_end pin]] [list $start $delay [$path_end is_path_delay]]
}

# REPORT
set failures 0
foreach {source sync} $buses {
  set pins [lsort [lmap pin [get_pins -quiet "$sync.stage\\\[0\\\]*/D"] { get_full_name $pin }]]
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
