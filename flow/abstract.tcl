source flow/settings.tcl
source flow/scenes.tcl

read_stage_scenes
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes

# ABSTRACT AND NETLIST
# Every layer that the block uses is blocked over the whole die, so that the chip routes over it
# only on met5, which the block leaves to the chip grid.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
write_verilog -remove_cells [list $tap_cell sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*] \
  $::env(STAGE_DIR)/$design.v

# CONSTRAINTS
# Written flat from the session, with the clocks propagated and the port delays referred to the
# registers' mean clock arrival as the tree left it.
foreach mode {func shift} {
  write_sdc -mode $mode -digits 4 $::env(STAGE_DIR)/${design}_$mode.sdc
}

# PIN ORDER
# Pins by edge, each edge in the order of the chip team's view: north and south west to east, east
# and west south to north.
set die [$block getDieArea]
set pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend pins [list $edge $along [$port getName] [[$box getTechLayer] getName] [um $x] [um $y]]
    }
  }
}
set file [open $::env(STAGE_DIR)/$design.pins w]
puts $file [format "%-6s %5s  %-22s %-5s %10s %10s" edge order pin layer x_um y_um]
foreach edge {north east south west} {
  set order 0
  foreach item [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $item - - name layer x y
    puts $file [format "%-6s %5d  %-22s %-5s %10.3f %10.3f" $edge [incr order] $name $layer $x $y]
  }
}
close $file
puts "views: [llength $pins] pins written in order"
