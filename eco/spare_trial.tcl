# The capture unit's write address bit 1 and the five gates of its path to bit 5 move onto spares of
# the same function, so the block's function is unchanged.
change_gate {u_capture.write_addr[1]$_DFFE_PP0P_}
change_gate _057070_
change_gate _057073_
change_gate _057075_
change_gate _057076_

# The last gate goes over as a new gate would be joined in, by the lower-level commands.
set spare [add_gate a21oi {A1 u_capture.write_addr[5] A2 _017959_ B1 _017961_}]
connect_pin _057079_ Y {}
connect_pin $spare Y _017962_
