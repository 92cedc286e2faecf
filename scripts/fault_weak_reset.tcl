read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

# WEAK TRUNK
# Every repeater of the core_rst_n trunk becomes a buf_1 in place. The wires stay as they are, so
# the finished layout's parasitics still describe every net.
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
set count 0
foreach inst [$block getInsts] {
  if {![string match core_rst_n_trunk_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  $inst swapMaster $weak
  incr count
}
if {!$count} {
  error "fault: no core_rst_n trunk repeater in $::env(FAULT_DB_IN)"
}
puts "fault: $count core_rst_n trunk repeaters made buf_1"
write_db $::env(FAULT_DB_OUT)
