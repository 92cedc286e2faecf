# Deliberate test fault on an ECO's layout: the scan input of the flop after a run of new flops goes
# back to the net that feeds the run, as before the ECO, so the new flops hang off the chain. The
# run is the first of the stage's new flop list. Works on a DEF or a Verilog netlist.
lassign $argv list source target
if {$target eq ""} {
  puts stderr "usage: tclsh tests/eco/bypass_flop.tcl new_flops.txt IN.def|IN.v OUT"
  exit 2
}

proc fail {message} {
  puts stderr "bypass_flop: $message"
  exit 1
}

# NEW FLOP LIST
if {![file readable $list]} {
  fail "no new flop list at $list"
}
set file [open $list]
set successor [dict create]
set order {}
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {![regexp {^(\S+) (\S+) (\S+)$} [string trim $line] -> flop before after]} {
    fail "unread line in $list: $line"
  }
  dict set successor $flop $after
  lappend order $flop
}
close $file
if {![llength $order]} {
  fail "$list holds no new flop"
}

# The list gives each flop's neighbours as they were when it went in, so a flop put in later ahead of
# an earlier one shows in the successor column alone.
set head ""
set followers [dict values $successor]
foreach flop $order {
  if {$flop ni $followers} {
    set head $flop
    break
  }
}
if {$head eq ""} {
  fail "every new flop of $list follows another"
}
set tail $head
for {set step 0} {[dict exists $successor [dict get $successor $tail]]} {incr step} {
  if {$step > [llength $order]} {
    fail "the new flops of $list form a loop"
  }
  set tail [dict get $successor $tail]
}
set after [dict get $successor $tail]

set file [open $source]
set text [read $file]
close $file

# NET INTO THE RUN
if {[file extension $source] eq ".v"} {
  proc verilog_name {name} {
    set name [string map {\\ {}} $name]
    expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name"}
  }
  set pattern "sky130_fd_sc_hd__\\w+\\s+[string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} [verilog_name $head]]\\s*\\(\[^;\]*;"
  if {![regexp $pattern $text statement] || ![regexp {\.SCD\(([^()]*)\)} $statement -> net]} {
    fail "no scan input of $head in $source"
  }
  set net [string trim $net]
  set instance [verilog_name $after]
} else {
  if {![regexp -line "^\\s*- (\\S+) .*\\( [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $head] SCD \\)" $text -> net]} {
    fail "no net on the scan input of $head in $source"
  }
  set instance $after
}

if {[catch {exec [info nameofexecutable] [file join [file dirname [info script]] move_pin.tcl] $source $target $instance SCD $net} message]} {
  fail $message
}
puts "bypass_flop: $after SCD on $net, around $head to $tail"
