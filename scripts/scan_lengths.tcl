lassign $argv log_file netlist_file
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
set scan_flops 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} continue
  set name [string trimleft $name \\]
  if {$cell eq "conb_1"} {
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      dict set tie_drivers [string trim $net] $name/$pin
    }
  } elseif {[string match sdf* $cell]} {
    if {[regexp {^spare_c\d+_flop_\d+$} $name]} {
      lappend spare_flops $name $pins
    } else {
      incr scan_flops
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

set stitched [tcl::mathop::+ {*}[dict values $lengths]]
if {$scan_flops != $stitched} {
  fail "$scan_flops scan flops in $netlist_file besides [expr {[llength $spare_flops] / 2}] tied spare flops, $stitched on the chains of $log_file"
}
puts stderr "scan: [expr {[llength $spare_flops] / 2}] spare flops tied off and left off the chains"

# PLUSARGS
puts [join [lmap chain [lsort -integer [dict keys $lengths]] { string cat "+length$chain=" [dict get $lengths $chain] }]]
