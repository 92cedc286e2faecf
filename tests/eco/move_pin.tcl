# Deliberate test faults on an ECO's layout: one pin of an instance moved to another net, in a DEF
# (NETS section) or in a Verilog netlist. A net of =PIN names the net of another pin of the same
# instance.
lassign $argv source target instance pin net
if {$net eq ""} {
  puts stderr "usage: tclsh tests/eco/move_pin.tcl IN.def|IN.v OUT INSTANCE PIN NET|=PIN"
  exit 2
}

set file [open $source]
set text [read $file]
close $file

proc fail {message} {
  puts stderr "move_pin: $message"
  exit 1
}

if {[file extension $source] eq ".v"} {
  # NETLIST
  if {![regexp -indices "sky130_fd_sc_hd__\\w+\\s+[string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $instance]\\s*\\(\[^;\]*;" $text where]} {
    fail "no instance $instance in $source"
  }
  set statement [string range $text {*}$where]
  if {[string index $net 0] eq "="} {
    if {![regexp "\\.[string range $net 1 end]\\((\[^()\]*)\\)" $statement -> net]} {
      fail "no pin [string range $net 1 end] on $instance"
    }
    set net [string trim $net]
  }
  if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($net \)" changed]} {
    fail "no pin $pin on $instance"
  }
  set text [string replace $text {*}$where $changed]
} else {
  # DEF
  set connection " ( $instance $pin )"
  set at [string first $connection $text]
  if {$at < 0} {
    fail "no connection of $instance $pin in $source"
  }
  set text [string replace $text $at [expr {$at + [string length $connection] - 1}]]
  if {[string index $net 0] eq "="} {
    fail "a net of =PIN is read from netlists only"
  }
  if {![regexp -indices -line "^\\s*- [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $net](?= \\()" $text where]} {
    fail "no net $net in $source"
  }
  set text [string replace $text [lindex $where 1] [lindex $where 1] "[string index $text [lindex $where 1]]$connection"]
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $text
close $file
