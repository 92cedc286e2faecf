lassign $argv def_file

if {![file readable $def_file]} {
  puts stderr "pin table: no DEF at $def_file"
  exit 1
}
set channel [open $def_file]
set text [read $channel]
close $channel

# DIE AND PINS
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> microns]} {
  puts stderr "pin table: no UNITS line in $def_file"
  exit 1
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
  puts stderr "pin table: no DIEAREA line in $def_file"
  exit 1
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> declared section]} {
  puts stderr "pin table: no PINS section in $def_file"
  exit 1
}

# Supply pins are the met5 straps, which the power section of the notes gives.
set pins {}
set read 0
foreach statement [split [string map {"\n    - " "\x01"} $section] "\x01"] {
  if {![regexp {^\s*(\S+) \+ NET} $statement -> name]} continue
  incr read
  if {[string match "*+ SPECIAL*" $statement]} continue
  if {![regexp {\+ LAYER (\S+) } $statement -> layer]
      || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> x y]} {
    puts stderr "pin table: pin $name has no layer or place"
    exit 1
  }
  # A pin's place is the centre of its shape, just inside the edge that it lies on.
  set edge ""
  set nearest ""
  foreach {distance side along} [list [expr {$die_y1 - $y}] North $x [expr {$y - $die_y0}] South $x \
      [expr {$x - $die_x0}] West $y [expr {$die_x1 - $x}] East $y] {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set edge $side
      set position $along
    }
  }
  lappend pins [list $edge $position $name $layer]
}
if {$read != $declared} {
  puts stderr "pin table: $read of the $declared pins of $def_file read"
  exit 1
}

# ROWS
# Edges go in the order of the pin order view, with north and south pins from west to east and east
# and west pins from south to north. Neighbouring bits of one bus share a row.
set rows {}
foreach edge {North East South West} {
  set previous ""
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin -> position name layer
    set bus [regsub {\[\d+\]$} $name ""]
    if {$bus ne $name && $previous eq "$edge $bus $layer"} {
      lset rows end 3 $name
      lset rows end 5 $position
      lset rows end 6 [expr {[lindex $rows end 6] + 1}]
      continue
    }
    lappend rows [list $edge $layer $name $name $position $position 1]
    set previous [expr {$bus ne $name ? "$edge $bus $layer" : ""}]
  }
}

# TABLE
proc um {value} {
  format %.2f [expr {double($value) / $::microns}]
}

set lines {}
foreach row $rows {
  lassign $row edge layer first last from to count
  if {$count == 1} {
    set label "``$first``"
    set place [um $from]
    set pitch ""
  } else {
    regexp {\[(\d+)\]$} $first -> first_bit
    regexp {\[(\d+)\]$} $last -> last_bit
    set label "``[regsub {\[\d+\]$} $first ""]\[$first_bit:$last_bit\]``"
    set place "[um $from] to [um $to]"
    set pitch [um [expr {($to - $from) / ($count - 1)}]]
  }
  lappend lines [list $edge $layer $label $place $pitch]
}

set widths {6 5 0 0 5}
foreach line $lines {
  foreach column {2 3} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $line $column]])}]
  }
}
set widths [lmap width $widths minimum {6 5 4 13 5} {expr {max($width, $minimum)}}]
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc row {widths cells} {
  set padded {}
  foreach width $widths cell $cells {
    lappend padded [format %-*s $width $cell]
  }
  string trimright [join $padded "  "]
}

puts $rule
puts [row $widths {Edge Layer Pins "Position (um)" Pitch}]
puts $rule
foreach line $lines {
  puts [row $widths $line]
}
puts $rule
