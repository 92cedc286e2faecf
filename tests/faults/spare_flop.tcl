# Deliberate test faults on the first spare flop of a placed DEF: its clock pin moved from the tie
# net to core_clk (clocked), or its name changed to one that is not a spare's (renamed), which the
# floorplan check must report as a scan flop on no chain.
lassign $argv mode source target
if {$mode ni {clocked renamed} || $source eq "" || $target eq ""} {
    puts stderr "usage: tclsh tests/faults/spare_flop.tcl clocked|renamed PLACED.def FAULTY.def"
    exit 2
}

set file [open $source]
set text [read $file]
close $file

set flop spare_c00_flop_0
if {[string first "- $flop " $text] < 0} {
    puts stderr "spare_flop: no $flop in $source"
    exit 1
}
if {$mode eq "clocked"} {
    set pin " ( $flop CLK )"
    set clock "- core_clk ( PIN core_clk )"
    set at [string first $pin $text]
    if {$at < 0 || [string first $clock $text] < 0} {
        puts stderr "spare_flop: no clock pin of $flop or no core_clk net in $source"
        exit 1
    }
    set text [string replace $text $at [expr {$at + [string length $pin] - 1}]]
    set at [string first $clock $text]
    set text [string replace $text $at [expr {$at + [string length $clock] - 1}] "$clock$pin"]
} else {
    regsub -all "\\m$flop\\M" $text unchained_c00_flop_0 text
}

set file [open $target w]
puts -nonewline $file $text
close $file
