lassign $argv log_file netlist_file map_file
set chains 16
set chain_limit 1000                   ;# flops on a chain, from the specification's scan plan

proc fail {message} {
  puts stderr "FAIL scan shift: $message"
  exit 1
}

# STITCH LOG
if {![file readable $log_file]} {
  fail "no stitch log at $log_file"
}
set channel [open $log_file]
set text [read $channel]
close $channel

set lengths [dict create]
set chain_ends [dict create]
foreach {line chain count} [regexp -all -inline -line {^stitch: chain (\d+) of (\d+) flops} $text] {
  if {[dict exists $lengths $chain]} {
    fail "chain $chain is stitched twice in $log_file"
  }
  dict set lengths $chain $count
}
foreach {line chain last} [regexp -all -inline -line {^stitch: chain (\d+) of \d+ flops, ends on (\S+)$} $text] {
  dict set chain_ends $chain [string map {\\ {}} $last]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "no stitch line for chain $chain in $log_file"
  }
}
if {[dict size $lengths] != $chains} {
  fail "[dict size $lengths] chains in $log_file, expected $chains"
}

# SPARE MAP
# After a metal-only ECO a used spare flop takes the chain place of the flop it replaced, and the
# replaced flop stays in the netlist with its outputs open.
set used [dict create]
set left [dict create]
if {$map_file ne ""} {
  source [file join [file dirname [info script]] spare_map.tcl]
  if {[catch {read_spare_map $map_file} map]} {
    fail $map
  }
  set used [dict get $map used]
  dict for {cell master} [dict get $map left] {
    dict set left [string map {\\ {}} $cell] $master
  }
}

# NETLIST
# Every scan flop of the netlist must sit on a chain. A spare flop is left off only while it is tied
# off: each input on the low tie net of its own cluster, which that cluster's tie drives.
if {![file readable $netlist_file]} {
  fail "no netlist at $netlist_file"
}
set channel [open $netlist_file]
set text [read $channel]
close $channel

proc pin_nets {pins} {
  set connections [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  return $connections
}

# Nets for tracing new flops
set new_flops [lsort [lmap {spare entry} $used {
  expr {[string match *__sdf* [lindex $entry 0]] && [lindex $entry 1] eq "new" ? $spare : [continue]}
}]]
set output_pins {X Y Q Q_N LO HI GCLK COUT SUM Z}
set drivers [dict create]
set repeaters [dict create]
set repeater_loads [dict create]
set flop_nets [dict create]
set scan_loads [dict create]

set tie_drivers [dict create]
set spare_flops {}
set left_flops {}
set mapped_flops {}
set scan_flops 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} continue
  set name [string trimleft $name \\]
  if {[llength $new_flops]} {
    set connections [pin_nets $pins]
    foreach pin $output_pins {
      if {[dict exists $connections $pin]} {
        dict set drivers [dict get $connections $pin] [list $name $pin]
      }
    }
    if {[regexp {^(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$} $cell -> kind]} {
      set inverting [string match *inv* $kind]
      set output [expr {$inverting ? "Y" : "X"}]
      if {[dict exists $connections A] && [dict exists $connections $output]} {
        dict set repeaters $name [list [dict get $connections A] $inverting]
        dict lappend repeater_loads [dict get $connections A] [list [dict get $connections $output] $inverting]
      }
    }
    if {[string match sdf* $cell]} {
      dict set flop_nets $name $connections
      if {[dict exists $connections SCD]} {
        dict lappend scan_loads [dict get $connections SCD] $name
      }
    }
  }
  if {$cell eq "conb_1"} {
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      dict set tie_drivers [string trim $net] $name/$pin
    }
  } elseif {[string match sdf* $cell]} {
    if {[dict exists $left $name]} {
      lappend left_flops $name $pins
    } elseif {[regexp {^spare_c\d+_flop_\d+$} $name] && ![dict exists $used $name]} {
      lappend spare_flops $name $pins
    } else {
      incr scan_flops
      if {[dict size $used] || [dict size $left]} {
        lappend mapped_flops $name $pins
      }
    }
  }
}

set spare_inputs {CLK D SCD SCE RESET_B}
foreach {name pins} $spare_flops {
  regexp {^spare_c(\d+)_} $name -> cluster
  set connections [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  foreach pin $spare_inputs {
    set net [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : "nothing"}]
    set driver [expr {[dict exists $tie_drivers $net] ? [dict get $tie_drivers $net] : ""}]
    if {$net ne "spare_c${cluster}_lo" || ![regexp "^spare_c${cluster}_tie_\\d+/LO\$" $driver]} {
      fail "spare flop $name has $pin on $net, not on the low tie of its cluster"
    }
  }
}

# USED AND LEFT FLOPS
# A left flop has every output open. Every other flop has Q on a net, and a used spare flop has its
# scan pins off the tie nets.
if {$map_file ne ""} {
  set found [dict create]
  foreach {name pins} $left_flops {
    set connections [pin_nets $pins]
    foreach pin {Q Q_N} {
      if {[dict exists $connections $pin]} {
        fail "left flop $name has $pin on [dict get $connections $pin]"
      }
    }
    dict set found $name 1
    puts stderr "scan: left flop $name ([dict get $left $name]), outputs open, off the chains"
  }
  foreach {name pins} $mapped_flops {
    set connections [pin_nets $pins]
    if {[dict exists $used $name]} {
      foreach pin {SCD SCE CLK Q} {
        if {![dict exists $connections $pin] || [regexp {^spare_c\d+_(lo|hi)$} [dict get $connections $pin]]} {
          fail "used spare flop $name has $pin on [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : "no net"}]"
        }
      }
      dict set found $name 1
      set took [string map {\\ {}} [lindex [dict get $used $name] 1]]
      puts stderr "scan: used spare flop $name [expr {$took eq "new" ? "as a new flop" : "for $took"}], its scan pins off the tie nets"
    } elseif {![dict exists $connections Q]} {
      fail "scan flop $name has Q open and is not a left cell of $map_file"
    }
  }
  dict for {name entry} $used {
    if {[string match *__sdf* [lindex $entry 0]] && ![dict exists $found $name]} {
      fail "used spare flop $name of $map_file is not a flop of $netlist_file"
    }
  }
  dict for {name master} $left {
    if {[string match *__sdf* $master] && ![dict exists $found $name]} {
      fail "left flop $name of $map_file is not a flop of $netlist_file"
    }
  }
}

# NEW FLOPS ON THE CHAINS
# A new flop joins a chain by metal alone, so the stitch log does not hold it. It is traced back from
# its scan input to a scan_in port, and that chain forward from scan_in to scan_out, through buffers
# and inverter pairs. The chain must hold it, keep the stitch log's last flop and hold as many flops
# as the log gives it plus its new ones.
proc scan_path_loads {net} {
  set found {}
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net parity depth
    if {$depth > 20} continue
    if {[dict exists $::scan_loads $net]} {
      foreach flop [dict get $::scan_loads $net] {
        if {![dict exists $::left $flop]} {
          lappend found [list flop $flop $parity]
        }
      }
    }
    if {[regexp {^scan_out\[\d+\]$} $net]} {
      lappend found [list port $net $parity]
    }
    if {[dict exists $::repeater_loads $net]} {
      foreach load [dict get $::repeater_loads $net] {
        lassign $load output inverting
        lappend queue [list $output [expr {$parity ^ $inverting}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc scan_path_source {net} {
  set parity 0
  for {set depth 0} {$depth <= 20} {incr depth} {
    if {[regexp {^scan_in\[\d+\]$} $net]} {
      return [list port $net $parity]
    }
    if {![dict exists $::drivers $net]} {
      return [list none $net $parity]
    }
    lassign [dict get $::drivers $net] cell pin
    if {[dict exists $::repeaters $cell]} {
      lassign [dict get $::repeaters $cell] net inverting
      set parity [expr {$parity ^ $inverting}]
    } elseif {[dict exists $::flop_nets $cell] && $pin eq "Q"} {
      return [list flop $cell $parity]
    } else {
      return [list cell $cell/$pin $parity]
    }
  }
  return [list none "$net, over 20 repeaters deep" $parity]
}

proc flop_net {flop pin} {
  set connections [dict get $::flop_nets $flop]
  expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}
}

# The flops of a chain from scan_in to scan_out, or an error that says where the trace stopped.
proc trace_chain {chain} {
  set net "scan_in\[$chain\]"
  set last $net
  set flops {}
  set seen [dict create]
  while {1} {
    set loads [scan_path_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] scan inputs after $last[expr {[llength $loads] ? " ([join [lmap load $loads {lindex $load 1}] {, }])" : ""}]"
    }
    lassign [lindex $loads 0] kind name parity
    if {$parity} {
      error "chain $chain: $name takes the inverse of $last"
    }
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $name"
      }
      return $flops
    }
    if {[dict exists $seen $name]} {
      error "chain $chain: $name is on it twice"
    }
    dict set seen $name 1
    lappend flops $name
    set net [flop_net $name Q]
    if {$net eq ""} {
      error "chain $chain: $name has Q open"
    }
    set last $name
  }
}

set faults {}
set new_chains [dict create]
foreach flop $new_flops {
  if {![dict exists $flop_nets $flop]} {
    lappend faults "new flop $flop of $map_file is not a flop of $netlist_file"
    continue
  }
  set current $flop
  set before 0
  set chain ""
  while {1} {
    lassign [scan_path_source [flop_net $current SCD]] kind name parity
    if {$parity} {
      lappend faults "new flop $flop is on no chain: the scan input of $current is the inverse of $name"
      break
    }
    if {$kind eq "port"} {
      regexp {\[(\d+)\]} $name -> chain
      break
    }
    if {$kind ne "flop"} {
      lappend faults "new flop $flop is on no chain: the scan input of $current comes from $name"
      break
    }
    if {[incr before] > $chain_limit} {
      lappend faults "new flop $flop is on no chain: $chain_limit flops back from it reach no scan_in port"
      break
    }
    set current $name
  }
  if {$chain ne ""} {
    dict lappend new_chains $chain $flop
  }
}

dict for {chain flops} $new_chains {
  if {![dict exists $lengths $chain]} {
    lappend faults "new flops [join $flops {, }] trace back to scan_in\[$chain\], which the stitch log has no chain for"
    continue
  }
  if {[catch {trace_chain $chain} traced]} {
    lappend faults $traced
    foreach flop $flops {
      lappend faults "new flop $flop is on no chain: chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    }
    continue
  }
  set stitched_length [dict get $lengths $chain]
  set length [expr {$stitched_length + [llength $flops]}]
  foreach flop $flops {
    set index [lsearch -exact $traced $flop]
    if {$index < 0} {
      lappend faults "new flop $flop is on no chain: it traces back to scan_in\[$chain\], but chain $chain from there to scan_out\[$chain\] leaves it out"
      continue
    }
    set before [expr {$index ? [lindex $traced [expr {$index - 1}]] : "scan_in\[$chain\]"}]
    set after [expr {$index < [llength $traced] - 1 ? [lindex $traced [expr {$index + 1}]] : "scan_out\[$chain\]"}]
    puts stderr "scan: new flop $flop on chain $chain at index $index from scan_in\[$chain\] (0 is the first flop), after $before and before $after"
  }
  set last_base ""
  foreach name [lreverse $traced] {
    if {[lsearch -exact $new_flops $name] < 0} {
      set last_base [expr {[dict exists $used $name] ? [string map {\\ {}} [lindex [dict get $used $name] 1]] : $name}]
      break
    }
  }
  if {[dict exists $chain_ends $chain] && $last_base ne [dict get $chain_ends $chain]} {
    lappend faults "chain $chain: the traced chain ends on $last_base, the stitch log's on [dict get $chain_ends $chain]"
  }
  if {[llength $traced] != $length} {
    lappend faults "chain $chain: [llength $traced] flops traced from scan_in\[$chain\] to scan_out\[$chain\], but the stitch log's $stitched_length and [llength $flops] new flops make $length"
  } else {
    puts stderr "scan: chain $chain traced from scan_in\[$chain\] to scan_out\[$chain\], $length flops: $stitched_length stitched and [llength $flops] new"
  }
  dict set lengths $chain $length
}

dict for {chain length} $lengths {
  if {$length > $chain_limit} {
    lappend faults "chain $chain would hold $length flops, over the limit of $chain_limit"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts stderr "FAIL scan shift: $fault"
  }
  exit 1
}

set stitched [tcl::mathop::+ {*}[dict values $lengths]]
if {$scan_flops != $stitched} {
  fail "$scan_flops scan flops in $netlist_file besides [expr {[llength $spare_flops] / 2}] tied spare flops, $stitched on the chains of $log_file[expr {[llength $new_flops] ? " with [llength $new_flops] new flops of $map_file" : ""}]"
}
puts stderr "scan: [expr {[llength $spare_flops] / 2}] spare flops tied off and left off the chains"
if {$map_file ne ""} {
  puts stderr "scan: spare map $map_file, [expr {[llength $left_flops] / 2}] left flops off the chains, [llength $new_flops] new flops on them"
}

# PLUSARGS
puts [join [lmap chain [lsort -integer [dict keys $lengths]] { string cat "+length$chain=" [dict get $lengths $chain] }]]
