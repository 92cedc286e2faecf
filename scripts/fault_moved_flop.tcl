read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set flop [$block findInst $::env(FAULT_INSTANCE)]
if {$flop eq "NULL"} {
  error "fault: no instance $::env(FAULT_INSTANCE)"
}

set core [$block getCoreArea]
lassign [$flop getLocation] x y
set far_x [expr {$x - [$core xMin] < [$core xMax] - $x ? [$core xMax] - [[$flop getMaster] getWidth] : [$core xMin]}]
$flop setLocation $far_x $y
puts [format "fault: %s moved from x %.1f to %.1f um" [$flop getName] \
  [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($far_x) / [$block getDbUnitsPerMicron]}]]

file mkdir [file dirname $::env(FAULT_DB_OUT)]
write_db $::env(FAULT_DB_OUT)
