# Bit 2 of lane 0's Gray write pointer moves onto the nearest spare flop, so that the Gray check has
# to follow the map to find its launching flop. The cell name is that of release 1.2's netlist.
change_gate {u_lane0.write_gray[2]$_DFFE_PP0P_}
