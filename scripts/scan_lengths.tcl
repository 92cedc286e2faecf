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
# Every scan flop of the netlist must sit on a chain.
if {![file readable $netlist_file]} {
  fail "no netlist at $netlist_file"
}
set channel [open $netlist_file]
set text [read $channel]
close $channel
set scan_flops [regexp -all -line {^\s*sky130_fd_sc_hd__sdf\w+\s} $text]
set stitched [tcl::mathop::+ {*}[dict values $lengths]]
if {$scan_flops != $stitched} {
  fail "$scan_flops scan flops in $netlist_file, $stitched on the chains of $log_file"
}

# PLUSARGS
puts [join [lmap chain [lsort -integer [dict keys $lengths]] { string cat "+length$chain=" [dict get $lengths $chain] }]]
