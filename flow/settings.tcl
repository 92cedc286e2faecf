# DESIGN AND KIT
set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set power_net VPWR
set ground_net VGND

# FLOORPLAN
# The outline was frozen with the RTL, so a new netlist changes the utilization, never the die. The
# core is 381 rows of 11,456 sites.
set die_area {0.0 0.0 5290.40 1058.08}  ;# um
set core_area {10.12 10.88 5279.88 1047.20}
set die_aspect 5.0                      ;# width over height
set floorplan_utilization 45.0          ;# percent, scan-ready cells and SRAMs over the core
set utilization_tolerance 1.0           ;# percentage points either way
set macro_pitch_y 6.9                   ;# SRAM top edges sit this far apart on a routable grid
set macro_top_offset 0.8
set macro_band 15.0                     ;# rows between the SRAM row and the south core edge
set macro_channel_max 60.0
set macro_channel_min 30.0                 ;# a met4 strap pitch and more, so both supplies reach each channel
set macro_centre_min 120.0
set macro_halo 2.0
set macro_pin_band 20.0                 ;# um clear of logic above each SRAM, for its north-edge pins
set macro_west_group {u_capture.bank0 u_capture.bank1 u_capture.bank2 u_capture.bank3}
set macro_east_group {u_symbols.rail_i u_symbols.rail_q u_symbols.decisions}
set macro_orient MX
set tap_distance 14.0
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
set lane_pin_span 60.0
set lane_region_width 240.0
set lane_region_density 0.5

# POWER GRID
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.6
set strap4_offset 13.8
set strap5_width 16.0
set strap5_pitch 180.0                  ;# the chip grid's pitch
set strap5_offset 45.0
set sram_power 0.006                    ;# W, the specification's figure per SRAM
set supply_volts 1.60                   ;# slow corner

# PLACEMENT
set place_density 0.40
set cell_padding 1                      ;# sites each side of every cell, room for pin access
set tie_padding 1                       ;# sites beside conb_1, against npc.2

# Reset and test mode trees, placed after global placement
set reset_tree_ports {core_rst_n test_mode scan_en}
set reset_tree_cell sky130_fd_sc_hd__buf_16
set reset_tree_spacing 700.0            ;# um of trunk per repeater at most
set reset_tree_tap_buffer sky130_fd_sc_hd__buf_4
set reset_tree_tap_inverter sky130_fd_sc_hd__inv_4
set reset_tree_tap_rise 40.0            ;# um above the trunk, inside the lane regions

# SCAN
set scan_chains 16
set scan_chain_limit 1000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_core_clock core_clk

# ROUTING
# met1 carries the rails and most pin access, so it keeps the most room in reserve for the detailed
# router. met2 keeps less: the vertical wires down to the SRAM data pins and along the SRAM edges
# need its tracks (1,366 tracks of overflow with 0.35 in reserve, 99 with 0.10).
set layer_reserve {met1 0.45 met2 0.10 met3 0.10 met4 0.10}

# PICTURES
set picture_width 2400
set congestion_area {1300.0 0.0 4000.0 1058.08}  ;# um, the data path and the centre gap
set congestion_width 1200

# SHARED STEPS
source $::env(PNR_STEPS)

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_stage_db {} {
  read_kit
  read_db $::env(STAGE_INPUT)
}

proc set_layout_rules {} {
  set_dont_use $::env(DONT_USE_CELLS)
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc write_stage {} {
  write_db $::env(STAGE_DIR)/$::design.odb.new
  file rename -force $::env(STAGE_DIR)/$::design.odb.new $::env(STAGE_DIR)/$::design.odb
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# TEST CONTROL TREES
# Case analysis holds scan_en and test_mode in both modes, so no path is timed through their buffer
# trees, and a repair that sizes every cell for area took those buffers down to the smallest size
# (2.8 ns edges at the slow corner). The trees are kept as built.
proc test_tree {port} {
  set cells {}
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || ![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  list $cells $nets
}

proc keep_test_trees {} {
  set kept 0
  set added 0
  foreach port {scan_en test_mode} {
    foreach inst [lindex [test_tree $port] 0] {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr added
      }
      incr kept
    }
  }
  puts "$::env(STAGE): $kept buffers of the test control trees kept as built, $added of them new"
}

proc scan_twin {name} {
  if {[regsub {^sky130_fd_sc_hd__df} $name {sky130_fd_sc_hd__sdf} twin]} {
    return $twin
  }
  return ""
}
