# Bit 2 of the first stage of lane 0's write pointer synchronizer moves onto the nearest spare flop.
# The constraints select that stage by name, so the spare has no crossing bound. The cell name is that
# of release 1.2's netlist.
change_gate {u_lane0.u_write_ptr_sync.stage[0][2]$_DFF_PP0_}
