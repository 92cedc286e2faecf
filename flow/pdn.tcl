source flow/settings.tcl

read_stage_db
set_layout_rules
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The met5 straps are the block's supply pins and run to the west and east die edges, where the
# chip grid feeds them, and nowhere else. Each strap collects the current of one pitch of height,
# so the drop at mid-length is I (pitch / height) rho L / (8 w). Over L = 5.2 mm at 0.0285 ohm/sq,
# 16 um straps every 180 um drop 21 mV (1.2 %) under 100 mW of cells spread over 540 um of height,
# and 11 mV under the 42 mW of the SRAMs in their 440 um row. That leaves 0.8 % for met4, met1 and vias.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
# The rings' vertical met4 edges meet the met5 straps that cross each SRAM.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

# Strap positions for the chip grid and for the sign-off feed points.
foreach net [list $power_net $ground_net] {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      lappend centres [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  puts "pdn: $net met5 straps at y = [lsort -real -unique $centres] um"
}

write_stage
