# EVENTS[10], carrier lock lost, and metal revision 1, on the layout of release 1.2. The RTL change
# is eco/carrier_lock_lost.diff. The gates below were mapped by hand from that RTL onto the spare
# functions, and the nets they read were found in release 1.2's netlist by their drivers, which
# expect_driver holds. equiv and rtl prove the result against the changed RTL.
#
#   carrier_locked_last <= stat.carrier_locked
#   carrier_lock_lost   <= (carrier_lock_lost & ~(events_clear_write & access_wdata[10]))
#                          | (carrier_locked_last & ~stat.carrier_locked & cfg.run & stat.aligned)
#   read_value[10]      |= (access_addr == REG_EVENTS) & carrier_lock_lost

# NETS OF RELEASE 1.2
# carrier lock at the register file, after the two inverters from the carrier loop
set locked net921
expect_driver $locked rebuffer921
# ~(cfg.run & aligned), the data path clear register's next state
set run_aligned_n _011295_
expect_driver $run_aligned_n _051315_
# perform & access_write & (access_addr == REG_EVENTS)
set events_clear_write _029285_
expect_driver $events_clear_write _067570_
set write_bit {u_regs.access_wdata[10]}
expect_driver $write_bit {u_regs.access_wdata[10]$_DFFE_PP0P_}
# access_addr == REG_EVENTS
set events_selected _001866_
expect_driver $events_selected _042351_
# read_value[10] of release 1.2, into the read data register's load multiplexer
set read_bit _022261_
expect_driver $read_bit _061295_
set read_mux _067649_
if {[[[find_inst $read_mux] findITerm A1] getNet] ne [find_net $read_bit]} {
  error "metal_eco: $read_mux/A1 is not on $read_bit"
}

# NEW LOGIC
# Every new cell takes a spare of one cluster, near the pins that the change reads and drives.
set_site [list $locked $run_aligned_n $events_clear_write $write_bit $events_selected $read_bit]

add_flop $locked eco_carrier_locked_last {u_regs.*}
add_flop eco_carrier_lock_lost_next eco_carrier_lock_lost {u_regs.*}

# set term: carrier_locked_last & ~locked & run & aligned
add_gate nor2 [list A $run_aligned_n B $locked Y eco_lock_lost_live]

# clear term and hold, inverted by the a22oi and put right by an inverter
add_gate nand2 [list A $events_clear_write B $write_bit Y eco_lock_lost_keep]
add_gate a22oi [list A1 eco_carrier_lock_lost A2 eco_lock_lost_keep B1 eco_carrier_locked_last B2 eco_lock_lost_live Y eco_carrier_lock_lost_next_n]
add_gate inv [list A eco_carrier_lock_lost_next_n Y eco_carrier_lock_lost_next]

# read data bit 10
add_gate a21oi [list A1 $events_selected A2 eco_carrier_lock_lost B1 $read_bit Y eco_read_bit_10_n]
add_gate inv [list A eco_read_bit_10_n Y eco_read_bit_10]
connect_pin $read_mux A1 eco_read_bit_10

# REVISION
source [file join [file dirname [info script]] revision_flip.tcl]
