# The capture unit's write address bit 1 and the five gates of its path to bit 5 move onto spares of
# the same function, so the block's function is unchanged. The gate and net names are those of
# release 1.2's netlist.
change_gate {u_capture.write_addr[1]$_DFFE_PP0P_}
change_gate _041594_
change_gate _041596_
change_gate _041598_
change_gate _041601_

# The last gate goes over as a new gate would be joined in, by the lower-level commands.
set spare [add_gate a21oi {A1 u_capture.write_addr[5] A2 _001111_ B1 _001264_}]
connect_pin _041846_ Y {}
connect_pin $spare Y _001359_
