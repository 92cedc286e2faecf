set check_name clocks
source [file join [file dirname [info script]] timing_session.tcl]

# TARGETS
# CLOCK_TARGETS holds name:skew:insertion entries, in ns, whose name may be a pattern.
proc clock_target {clock} {
  foreach entry $::env(CLOCK_TARGETS) {
    lassign [split $entry :] pattern skew insertion
    if {[string match $pattern $clock]} {
      return [list $skew $insertion]
    }
  }
  return {}
}

# SINKS
# A sink is a clock pin of an edge-triggered register or SRAM. Insertion is the arrival from the
# clock port, late derate for the latest sink and early derate for the earliest, and skew is the
# difference of the two. Every sink counts at the rising edge of its clock. The SRAM views also
# launch their read data on the falling edge, so such a sink counts at that edge too, from the
# falling edge of the clock.
set failures 0
set checked 0
set widest_net 0
set widest_name ""
set fanout [dict create]

foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set latest -1e30
  set earliest 1e30
  set late_max -1e30
  set late_min 1e30
  set latest_pin ""
  set earliest_pin ""
  set sinks 0
  set unclocked {}
  set clock_object [get_clocks $clock]
  set fall_time [expr {[get_property $clock_object period] * [lindex [$clock_object waveform] 1] / [$clock_object period]}]
  set edges [dict create]
  foreach pin [all_registers -rise_clock $clock_object -edge_triggered -clock_pins] {
    dict set edges [get_full_name $pin] [list $pin {rise 0.0}]
  }
  foreach pin [all_registers -fall_clock $clock_object -edge_triggered -clock_pins] {
    dict set edges [get_full_name $pin] [list $pin [list rise 0.0 fall $fall_time]]
  }

  dict for {name entry} $edges {
    lassign $entry pin pin_edges
    set late -1e30
    set early 1e30
    set arrived 1
    foreach {edge edge_time} $pin_edges {
      set pin_late [get_property $pin arrival_max_$edge]
      set pin_early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $pin_late] || ![string is double -strict $pin_early] || abs($pin_late) > 1e6 || abs($pin_early) > 1e6} {
        set arrived 0
        break
      }
      set late [expr {max($late, $pin_late - $edge_time)}]
      set early [expr {min($early, $pin_early - $edge_time)}]
    }
    if {!$arrived} {
      set instance [get_property $pin instance]
      if {![string match sky130_sram_* [get_property $instance ref_name]]} {
        lappend unclocked $name
      }
      continue
    }
    incr sinks
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin $name
    }
    set late_max [expr {max($late_max, $late)}]
    set late_min [expr {min($late_min, $late)}]

    # The net at the pin, to tell a built tree from an ideal net.
    set net [[sta::sta_to_db_pin $pin] getNet]
    set net_name [$net getName]
    if {![dict exists $fanout $net_name]} {
      dict set fanout $net_name [llength [$net getITerms]]
      if {[dict get $fanout $net_name] > $widest_net} {
        set widest_net [dict get $fanout $net_name]
        set widest_name $net_name
      }
    }
  }

  if {[llength $unclocked] > 0} {
    puts "clocks: $clock $timing_mode, $corner corner, [llength $unclocked] register clock pins have no arrival, the first [lindex $unclocked 0]: FAIL"
    incr failures
  }
  if {$sinks == 0} {
    puts "clocks: $clock $timing_mode, $corner corner, no sinks: FAIL"
    incr failures
    continue
  }

  set skew [expr {$latest - $earliest}]
  set target [clock_target $clock]
  if {[llength $target] == 0} {
    set verdict "no target"
  } else {
    lassign $target skew_limit insertion_limit
    incr checked
    if {$skew <= $skew_limit && $latest <= $insertion_limit} {
      set verdict "targets $skew_limit and $insertion_limit ns: PASS"
    } else {
      set verdict "targets $skew_limit and $insertion_limit ns: FAIL"
      incr failures
    }
  }
  puts [format "clocks: %s %s, %s corner, %d sinks, insertion %.3f to %.3f ns, skew %.3f ns, %s" \
    $clock $timing_mode $corner $sinks $earliest $latest $skew $verdict]
  puts [format "detail: %s %s earliest %s, latest %s, late arrivals alone %.3f to %.3f ns" \
    $clock $timing_mode $earliest_pin $latest_pin $late_min $late_max]
}

# TREE
# Without a tree, one net would feed every sink of a clock, and the figures would mean nothing.
if {$widest_net > 200} {
  puts "clocks: $timing_mode, $corner corner, net $widest_name drives $widest_net pins, so there is no clock tree: FAIL"
  incr failures
}

if {$checked == 0} {
  puts "FAIL clocks $timing_mode: no clock with a target was found"
  exit 1
}
if {$failures > 0} {
  puts "FAIL clocks $timing_mode: $failures findings"
  exit 1
}
puts "PASS clocks $timing_mode"
