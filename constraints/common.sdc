# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so they carry twice the derate of the cells.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# SLEW
# The kit's own limit, the edge of its cells' output tables at ss_100C_1v60 and 12% of the core period.
# The SRAMs' address and mask pins are held to 0.75 ns by the copy of their Liberty view that the
# layout and the sign-off both read, because their setup and hold tables stop at 0.04 ns. The timer
# refuses a slew limit on a pin (set_max_transition takes ports, clocks and the design only).
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
