source flow/settings.tcl

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set flop [$block findInst $::env(FAULT_INSTANCE)]
if {$flop eq "NULL"} {
  error "fault: no instance $::env(FAULT_INSTANCE)"
}

# The spare flop's clock pin moves from its tie net to the core clock, and the flop is held again.
set clock [[$block findBTerm core_clk] getNet]
set tie [[$flop findITerm CLK] getNet]
foreach held [list $flop $tie $clock] {
  dict set holds $held [$held isDoNotTouch]
  $held setDoNotTouch 0
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock
dict for {held state} $holds {
  $held setDoNotTouch $state
}
puts "fault: [$flop getName]/CLK on [$clock getName]"
write_db $::env(FAULT_DB_OUT)
