# Deliberate test fault: one placed cell of a finished DEF is moved a site east, which the sign-off's
# frozen check must report against the released layout.
lassign $argv source target instance
if {$source eq "" || $target eq "" || $instance eq ""} {
    puts stderr "usage: tclsh tests/faults/moved_cell.tcl FINISHED.def FAULTY.def INSTANCE"
    exit 2
}
set site_width 460                      ;# DEF units, unithd at 1000 per um

set file [open $source]
set text [read $file]
close $file

set name [string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$ * \\* + \\+ ( \\( ) \\)} $instance]
set pattern "(\n *- $name \\S+ \[^;\]*?\\+ (?:PLACED|FIXED) \\( )(-?\\d+)( -?\\d+ \\))"
if {![regexp -indices $pattern $text -> head x tail]} {
    puts stderr "moved_cell: no placed instance $instance in $source"
    exit 1
}
set moved_x [expr {[string range $text {*}$x] + $site_width}]
set moved [string replace $text {*}$x $moved_x]

set file [open $target w]
puts -nonewline $file $moved
close $file
puts "moved_cell: $instance moved from x = [string range $text {*}$x] to $moved_x"
