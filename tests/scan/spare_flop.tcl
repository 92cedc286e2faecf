lassign $argv mode netlist_in netlist_out

set channel [open $netlist_in]
set text [read $channel]
close $channel

# The first spare flop of the netlist.
if {![regexp -indices {sky130_fd_sc_hd__sdf\w+\s+spare_c\d+_flop_\d+\s*\([^;]*;} $text where]} {
  error "spare_flop: no spare flop in $netlist_in"
}
set statement [string range $text {*}$where]

switch -- $mode {
  clocked {
    # Its clock pin goes to the core clock in place of the tie.
    if {![regsub {\.CLK\([^()]*\)} $statement {.CLK(core_clk)} changed]} {
      error "spare_flop: no clock pin in $statement"
    }
  }
  renamed {
    # Tied off as before, under a name that is not a spare's.
    regsub {spare_c(\d+)_flop_(\d+)} $statement {unchained_c\1_flop_\2} changed
  }
  default {
    error "spare_flop: mode must be clocked or renamed"
  }
}

file mkdir [file dirname $netlist_out]
set channel [open $netlist_out w]
puts -nonewline $channel [string replace $text {*}$where $changed]
close $channel
