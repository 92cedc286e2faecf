lassign $argv mode chain netlist_in netlist_out

set channel [open $netlist_in]
set text [read $channel]
close $channel

proc replace_once {text old new} {
  set at [string first $old $text]
  if {$at < 0} {
    error "cut_chain: '$old' not found"
  }
  string replace $text $at [expr {$at + [string length $old] - 1}] $new
}

switch -- $mode {
  cut {
    # The chain's first flop takes 0 in place of scan_in. The port appears in connections only,
    # since it is declared as a bus.
    set text [replace_once $text "(scan_in\[$chain\])" "(1'b0)"]
  }
  short {
    # Back from scan_out through the buffers that the placement added, to the last flop, whose
    # scan input then feeds the output buffer in its place.
    set drivers [dict create]
    foreach statement [split $text ";"] {
      if {[regexp {\.(?:X|Q)\(([^()]*)\)} $statement -> net]} {
        dict set drivers [string trim $net] $statement
      }
    }
    set net "scan_out\[$chain\]"
    if {![dict exists $drivers $net]} {
      error "cut_chain: nothing drives $net"
    }
    set output_buffer [dict get $drivers $net]
    set statement $output_buffer
    while {![regexp {\.SCD\(([^()]*)\)} $statement -> scan_input]} {
      if {![regexp {^\s*sky130_fd_sc_hd__(?:buf|clkbuf)_\d+\s.*\.A\(([^()]*)\)} $statement -> net]} {
        error "cut_chain: the path back from scan_out\[$chain\] meets [string trim $statement]"
      }
      set net [string trim $net]
      if {![dict exists $drivers $net]} {
        error "cut_chain: nothing drives $net"
      }
      set statement [dict get $drivers $net]
    }
    regexp {\.A\(([^()]*)\)} $output_buffer -> buffer_input
    set text [replace_once $text $output_buffer [replace_once $output_buffer ".A($buffer_input)" ".A($scan_input)"]]
  }
  default {
    error "cut_chain: mode must be cut or short"
  }
}

file mkdir [file dirname $netlist_out]
set channel [open $netlist_out w]
puts -nonewline $channel $text
close $channel
