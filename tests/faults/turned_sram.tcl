# Deliberate test fault: the first SRAM of a placed DEF is turned from MX (DEF FS) to R0 (DEF N),
# which the floorplan check must report.
lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh tests/faults/turned_sram.tcl PLACED.def FAULTY.def"
    exit 2
}

set file [open $source]
set text [read $file]
close $file

set pattern {(- \S+ sky130_sram_\S+ [^;]*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \)) FS\M}
if {![regsub $pattern $text {\1 N} turned]} {
    puts stderr "turned_sram: no SRAM in FS orientation in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file $turned
close $file
