lassign $argv log_file netlist_file map_file
set chains 16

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
foreach {line chain count} [regexp -all -inline -line {^stitch: chain (\d+) of (\d+) flops} $text] {
  if {[dict exists $lengths $chain]} {
    fail "chain $chain is stitched twice in $log_file"
  }
  dict set lengths $chain $count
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

set tie_drivers [dict create]
set spare_flops {}
set left_flops {}
set mapped_flops {}
set scan_flops 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} continue
  set name [string trimleft $name \\]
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
proc pin_nets {pins} {
  set connections [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  return $connections
}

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
      puts stderr "scan: used spare flop $name for [string map {\\ {}} [lindex [dict get $used $name] 1]], its scan pins off the tie nets"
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

set stitched [tcl::mathop::+ {*}[dict values $lengths]]
if {$scan_flops != $stitched} {
  fail "$scan_flops scan flops in $netlist_file besides [expr {[llength $spare_flops] / 2}] tied spare flops, $stitched on the chains of $log_file"
}
puts stderr "scan: [expr {[llength $spare_flops] / 2}] spare flops tied off and left off the chains"
if {$map_file ne ""} {
  puts stderr "scan: spare map $map_file, [expr {[llength $left_flops] / 2}] left flops off the chains"
}

# PLUSARGS
puts [join [lmap chain [lsort -integer [dict keys $lengths]] { string cat "+length$chain=" [dict get $lengths $chain] }]]
