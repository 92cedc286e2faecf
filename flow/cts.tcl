source flow/settings.tcl
source flow/scenes.tcl

read_stage_scenes
set block [ord::get_db_block]
read_modes

# CLOCK NETWORK QUERIES
proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_centred {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

proc driver_of {net} {
  lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0
}

proc loads_of {net} {
  lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }
}

proc nearest_term {net x y} {
  set best {}
  foreach term [$net getITerms] {
    lassign [term_xy $term] term_x term_y
    set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $term]
    }
  }
  return $best
}

# Slowest edge at the slow corner.
proc slowest_edge {terms} {
  set worst 0.0
  foreach term $terms {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $term]] slew_max])}]
  }
  return $worst
}

# SRAM CLOCK PINS
# The SRAM clock pins are kept out of the tree and hung on it afterwards. Built into the tree, the
# far capture banks set the latency of every register, and the tree clocked them 0.3 ns after the
# registers. Each capture SRAM gets its own copy of the capture clock gate, so that the central gate
# keeps only the read registers in the middle of the die.
set capture_gate [$block findInst u_capture_clock_gate.u_gate]
if {$capture_gate eq "NULL"} {
  error "cts: the capture clock gate is not found"
}
set gate_copy_cell sky130_fd_sc_hd__sdlclkp_4
set bank_clearance [dbu [expr {$macro_halo + 6.0}]]
set sram_branches {}                    ;# pin to hang on the tree, and the SRAM clock pin behind it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sram_clock [$inst findITerm clk0]
  set net [$sram_clock getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [$driver getInst] eq $capture_gate} {
    set name [$capture_gate getName]_[lindex [split [$inst getName] .] 1]
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $gate_copy_cell] $name]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$capture_gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block ${name}_clock]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    $sram_clock disconnect
    $sram_clock connect $gated
    lassign [term_xy $sram_clock] x y
    place_centred $copy [expr {[[$sram_clock getBBox] xMin] - $bank_clearance}] $y
    lappend sram_branches [list [$copy findITerm CLK] $sram_clock]
  } elseif {[llength [$net getBTerms]]} {
    $sram_clock disconnect
    lappend sram_branches [list $sram_clock $sram_clock]
  } else {
    error "cts: the clock of [$inst getName] comes neither from the pin nor from the capture clock gate"
  }
}

# TRUNK REGIONS
# The trunk runs along the middle of the standard-cell band, between the top of the SRAM row and the
# top of the core, and splits the core's width into equal regions, one for each tap.
set trunk_levels 4                      ;# 16 taps, an even count of inverters to each
if {$trunk_levels % 2} {
  error "cts: an odd count of trunk levels would invert the clock at the taps"
}
set tap_count [expr {1 << $trunk_levels}]
set core [$block getCoreArea]
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {($band_bottom + [$core yMax]) / 2}]
set region_width [expr {double([$core dx]) / $tap_count}]

proc region_of {term} {
  set x [lindex [term_xy $term] 0]
  expr {min($::tap_count - 1, max(0, int(($x - [$::core xMin]) / $::region_width)))}
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
}

# GATE COPIES
# Behind one gate, the measure unit's 1,136 registers took a tree of 1.39 ns, for which no trunk
# point is early enough. Each gate's registers are therefore split by region, and a group of more
# than gate_group_limit is halved across its longer side until none is. The gate keeps the largest
# group and every other group gets a copy of the gate, which stands in the middle of its registers
# and takes its clock from a gate tap of its region. The 1,010 copies of at most 10 registers of
# run 30 drew 4.36 mW, and the clock network 29.6 mW in all, more than the gates saved, because every
# copy's clock pin toggles on every edge. A copy therefore takes up to 32 registers and drives them
# through leaves of its own.
set gate_group_limit 32
set gate_group_span [dbu 200.0]

# A group of up to 10 registers within 60 um is driven by its gate alone: an sdlclkp_4 reaches the
# sign-off's 0.15 ns edge at the typical corner at about 0.045 pF (run 29). A larger group is split
# into leaves of up to 16 registers within 150 um, each behind a clkbuf_16 at its middle, as the
# builder's own leaves are. Leaves within 60 um held 5 registers on average (a tree-stage trial of
# run 35).
set direct_limit 10
set direct_span [dbu 60.0]
set leaf_limit 16
set leaf_span [dbu 150.0]
set leaf_cell sky130_fd_sc_hd__clkbuf_16

proc split_group {terms limit span} {
  set xs [lmap term $terms { lindex [term_xy $term] 0 }]
  set ys [lmap term $terms { lindex [term_xy $term] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] == 1 || ([llength $terms] <= $limit && $width + $height <= $span)} {
    return [list $terms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [term_xy $a] $axis] - [lindex [term_xy $b] $axis]}
  }} $axis] $terms]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 $half-1] $limit $span] [split_group [lrange $sorted $half end] $limit $span]
}

proc centre_of {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [term_xy $term] term_x term_y
    incr x [expr {$term_x / [llength $terms]}]
    incr y [expr {$term_y / [llength $terms]}]
  }
  list $x $y
}

set clock_net [[$block findBTerm core_clk] getNet]
set gates {}
foreach term [$clock_net getITerms] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$term getInst] getMaster] getName]]} {
    lappend gates [$term getInst]
  }
}
puts "cts: [llength $gates] clock gates on core_clk"
set gate_families [dict create]         ;# gate to itself and its copies
set leaf_count 0
foreach gate $gates {
  set regions [dict create]
  foreach term [loads_of [[output_of $gate] getNet]] {
    dict lappend regions [region_of $term] $term
  }
  set groups {}
  dict for {region terms} $regions {
    lappend groups {*}[split_group $terms $gate_group_limit $gate_group_span]
  }
  set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
  set family [list $gate]
  set index 0
  foreach terms $groups {
    if {$index == 0} {
      set member $gate
      set net [[output_of $gate] getNet]
    } else {
      set name [$gate getName]_group$index
      set member [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {GATE SCE CLK} {
        [$member findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [output_of $member] connect $net
      foreach term $terms {
        $term disconnect
        $term connect $net
      }
      lappend family $member
    }
    set leaves {}
    if {[llength [split_group $terms $direct_limit $direct_span]] > 1} {
      set leaves [split_group $terms $leaf_limit $leaf_span]
      set leaf_index 0
      foreach leaf_terms $leaves {
        set leaf_name [$member getName]_leaf[incr leaf_index]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] $leaf_name]
        set leaf_net [odb::dbNet_create $block ${leaf_name}_clock]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach term $leaf_terms {
          $term disconnect
          $term connect $leaf_net
        }
        place_centred $leaf {*}[centre_of $leaf_terms]
        incr leaf_count
      }
    }
    lassign [centre_of $terms] x y
    place_centred $member $x $y
    puts [format "cts: %s at (%.1f, %.1f) among %d clock pins, %d leaves" [$member getName] [um $x] [um $y] \
      [llength $terms] [llength $leaves]]
    incr index
  }
  dict set gate_families $gate $family
}
puts "cts: [llength [concat {*}[dict values $gate_families]]] clock gates and copies, $leaf_count leaves"

# SCAN ENABLE AT THE CLOCK GATES
# Every clock gate and copy takes the test enable from the nearest net of the scan_en tree that
# carries it true, through buffers of its own where that net is further than scan_near. Hung on the
# gate's own net, the capture gates stretched it over the die (2.7 ns edges at the slow corner), and
# repair passes it by because case analysis holds it in both modes. With a chain from each copy to
# its gate's net, the measure unit's chains ran side by side and overflowed met1 (run 28).
set scan_reach [dbu 400.0]              ;# longest way without a buffer
set scan_near [dbu 50.0]                ;# nearest net reached without one
set scan_buffer_cell sky130_fd_sc_hd__buf_4
set members {}
dict for {gate family} $gate_families {
  lappend members {*}$family
}
foreach branch $sram_branches {
  lassign $branch pin sram_clock
  if {[$pin getInst] ne [$sram_clock getInst]} {
    lappend members [$pin getInst]
  }
}
foreach member $members {
  [$member findITerm SCE] disconnect
}

# Load pins of the scan_en nets, each with its net, found from the port through buffers and pairs of
# inverters.
set scan_points {}
set queue [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[regexp {__(clk)?(buf|inv)_\d+$} [$master getName]]} {
      set flip [expr {[string match *inv_* [$master getName]] ? !$inverted : $inverted}]
      lappend queue [list [[output_of [$term getInst]] getNet] $flip]
    } elseif {!$inverted} {
      lappend scan_points [list {*}[term_xy $term] $net]
    }
  }
}

foreach member $members {
  set head [$member findITerm SCE]
  lassign [term_xy $head] px py
  set best {}
  foreach point $scan_points {
    lassign $point x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $net]
    }
  }
  lassign $best distance x y scan_net
  set count [expr {$distance <= $scan_near ? 0 : max(1, int(ceil(double($distance) / $scan_reach)))}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set name [$member getName]_scan_enable$step
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_cell] $name]
    set way [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $way
    $head connect $way
    place_centred $buffer [expr {$x + ($px - $x) * ($step - 1) / $count}] [expr {$y + ($py - $y) * ($step - 1) / $count}]
    set head [$buffer findITerm A]
  }
  $head connect $scan_net
  puts [format "cts: %s test enable, %.1f um from the scan_en tree, buffers %d" [$member getName] [um $distance] $count]
}
global_connect
legalize

# CLOCK TRUNK
# core_clk runs from its pin along the band as a binary tree of equal arms, which ends at a tap in the
# middle of each region. Each node has a driver of its own for each arm, so that no driver sees more
# than one arm of wire, and the two root drivers stand at the pin, so that the pin's own driver sees
# only their inputs. Every register of core_clk is moved to the tap of its region.
# The trunk is built of clkinv_16, whose edges match within 15 ps. A trunk of clkbuf_16 reached the
# taps 0.35 ns later: that cell is two stages and drives 0.15 pF in 0.41 ns, the inverter in 0.20 ns.
set trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set register_pins [dict create]         ;# register clock pin to its timing pin
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
lassign [term_xy [lindex [$clock_port getBPins] 0]] pin_x pin_y
set root_y [expr {min($pin_y, [$core yMax]) - [dbu 3.0]}]

# The clock gates and their copies of each region take gate taps of their own, fed from the trunk
# two stages ahead of the register taps, each of which drives up to gate_tap_limit gates without a
# tree. A gate and its leaf add about 0.7 ns, which the builder made up with two
# more levels under every register tap when the gates shared those taps (tree stage at 3.09 ns
# against 2.92 ns), and with two levels of its own under a gate tap of a whole region (3.42 ns).
# Hung on the register trunk, the gate taps loaded it and set the clock muxes late, by 0.3 ns with
# six clkinv_16 on each first-level arm (run 34) and by 0.5 ns with 52 clkbuf_16 on the second-level
# arms. A gate trunk of clkbuf_16 from the pin came 0.5 ns later than the second-level arms. The
# trials without a run of their own are the tree-stage trials recorded with run 35. The clock muxes
# on the pin's net are hung on the trunk after the tree, by arrival.
set gate_tap_limit 8
set gate_tap_span [dbu 400.0]
set gate_members [dict create]
dict for {gate family} $gate_families {
  foreach member $family {
    dict set gate_members $member 1
  }
}
set gate_tap_cell sky130_fd_sc_hd__clkbuf_16
set region_sinks [dict create]
set region_gates [dict create]
set gated_pins {}
foreach term [loads_of $clock_net] {
  if {[dict exists $register_pins $term]} {
    dict lappend region_sinks [region_of $term] $term
  } elseif {[dict exists $gate_members [$term getInst]]} {
    dict lappend region_gates [region_of $term] $term
  } else {
    lappend gated_pins $term
  }
}
foreach term $gated_pins {
  $term disconnect
}

# A node spans count regions from first on, and an arm without registers or gates below it is left
# out. Each net is kept with its count of inversions from the pin.
set trunk_cells {}
set trunk_nets [list [list $clock_net 0]]
set tap_nets {}
set gate_taps [dict create]
proc region_span_has {sinks first last} {
  for {set region $first} {$region <= $last} {incr region} {
    if {[dict exists $sinks $region]} {
      return 1
    }
  }
  return 0
}

# GATE TAPS
# Each region with gates takes one clkbuf_16 at the end of its second-level arm, whose net runs to
# the middle of the region, where the region's gate taps stand. Each gate tap is a clkbuf_16 that
# drives up to gate_tap_limit gates without a tree. With one such cell for four regions and the
# gate taps at the arm's end, the 19 inputs on it came late and global route overflowed there
# (a tree-stage trial of run 35).
set gate_trunk_nets {}
proc grow_gate_taps {input first x} {
  global block core region_width region_gates trunk_y trunk_cells tap_nets gate_tap_cell gate_taps gate_trunk_nets
  for {set region $first} {$region < $first + 4} {incr region} {
    if {![dict exists $region_gates $region]} continue
    set node [odb::dbInst_create $block [[ord::get_db] findMaster $gate_tap_cell] core_clk_gate_trunk_${region}_$region]
    set node_net [odb::dbNet_create $block core_clk_gate_trunk_${region}_${region}_arm]
    $node_net setSigType CLOCK
    [$node findITerm A] connect $input
    [output_of $node] connect $node_net
    place_centred $node $x $trunk_y
    lappend trunk_cells $node
    lappend gate_trunk_nets $node_net
    set centre_x [expr {round([$core xMin] + ($region + 0.5) * $region_width)}]
    set index 0
    foreach terms [split_group [dict get $region_gates $region] $::gate_tap_limit $::gate_tap_span] {
      set name ${region}_[incr index]
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $gate_tap_cell] core_clk_trunk_gate_$name]
      set gate_tap [odb::dbNet_create $block core_clk_gate_tap_$name]
      $gate_tap setSigType CLOCK
      [$driver findITerm A] connect $node_net
      [output_of $driver] connect $gate_tap
      place_centred $driver $centre_x $trunk_y
      lappend trunk_cells $driver
      foreach term $terms {
        $term disconnect
        $term connect $gate_tap
      }
      lappend tap_nets $gate_tap
      dict set gate_taps $gate_tap 1
    }
  }
}

proc grow_trunk {input depth first count} {
  global block core region_width region_sinks region_gates trunk_y trunk_cell trunk_cells trunk_nets tap_nets \
    tap_count pin_x root_y
  set half [expr {$count / 2}]
  set x [expr {round([$core xMin] + ($first + $count / 2.0) * $region_width)}]
  if {$count == 4 && [region_span_has $region_gates $first [expr {$first + 3}]]} {
    grow_gate_taps $input $first $x
  }
  foreach start [list $first [expr {$first + $half}]] {
    set last [expr {$start + $half - 1}]
    if {![region_span_has $region_sinks $start $last] && ($half == 1 || ![region_span_has $region_gates $start $last])} continue
    set name core_clk_trunk_${start}_$last
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
    set arm [odb::dbNet_create $block [expr {$half == 1 ? "core_clk_tap_$start" : "${name}_arm"}]]
    $arm setSigType CLOCK
    [$driver findITerm A] connect $input
    [output_of $driver] connect $arm
    if {$count == $tap_count} {
      place_centred $driver $pin_x $root_y
    } else {
      place_centred $driver $x $trunk_y
    }
    lappend trunk_cells $driver
    if {$half == 1} {
      foreach term [dict get $region_sinks $start] {
        $term disconnect
        $term connect $arm
      }
      lappend tap_nets $arm
    } else {
      lappend trunk_nets [list $arm [expr {$depth + 1}]]
      grow_trunk $arm [expr {$depth + 1}] $start $half
    }
  }
}
grow_trunk $clock_net 0 0 $tap_count

puts [format "cts: trunk of %d cells along y %.1f um, %d taps of %.1f um, %d of them for clock gates" [llength $trunk_cells] \
  [um $trunk_y] [llength $tap_nets] [um $region_width] [dict size $gate_taps]]

# Double width and spacing on met3 and met4, the clock layers, keep the trunk's delay steady.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach item $trunk_nets {
  assign_ndr -ndr clock_trunk -net [[lindex $item 0] getName]
}
foreach net $gate_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
legalize

proc hold_trunk {held} {
  foreach inst $::trunk_cells {
    $inst setDoNotTouch $held
  }
}
hold_trunk 1

# CLOCK TREE
# The builder works only below the taps and behind the clock muxes, on the nets named to it. It
# balances each of these trees on its own and not one against another.
# The trees are built from strong cells alone. With the library's small buffers and inverters in them,
# routing slowed their stages unevenly (0.05 to 0.47 ns, 0.57 ns of skew without derates after
# routing against 0.25 ns before).
set clock_max_skew 0.05
set clock_cells {}
foreach size {4 6 8 12 16} {
  lappend clock_cells sky130_fd_sc_hd__buf_$size sky130_fd_sc_hd__inv_$size
}
lappend clock_cells sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
set built_nets [lmap net $tap_nets { expr {[dict exists $gate_taps $net] ? [continue] : [$net getName]} }]
foreach term $gated_pins {
  lappend built_nets [[[output_of [$term getInst]] getNet] getName]
}

clock_tree_synthesis -clk_nets $built_nets -max_skew $clock_max_skew -buf_list $clock_cells
report_cts -out_file $::env(STAGE_DIR)/cts.rpt
estimate_parasitics -placement

# Register clock pins behind a net, through the tree's buffers and inverters and the clock gates.
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [loads_of $net] {
      if {[dict exists $::register_pins $term]} {
        lappend found [dict get $::register_pins $term]
      } elseif {[regexp {__((clk)?(buf|inv)|sdlclkp)_\d+$} [[[$term getInst] getMaster] getName]]} {
        lappend queue [[output_of [$term getInst]] getNet]
      }
    }
  }
  return $found
}

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# A tree's registers lie within 15 ps of each other, so up to 32 of them stand for it.
proc sample {pins} {
  set step [expr {max(1, [llength $pins] / 32)}]
  set picked {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend picked [lindex $pins $index]
  }
  return $picked
}

set tap_registers [dict create]
set tap_samples [dict create]
foreach net $tap_nets {
  dict set tap_registers $net [registers_below $net]
  dict set tap_samples $net [sample [dict get $tap_registers $net]]
}

# TAP BALANCE
# The taps' registers differ by up to 0.8 ns with the count and spread of the registers under them.
# Every tap is brought to the target by the size of its trunk driver and up to three buffers either
# ahead of that driver or between the driver and its tree, whichever comes nearest. This is done again
# once the branches hang on the trunk, since their inputs load it. A clkinv_4 left to drive a large
# tap alone gave 0.88 ns edges at sign-off, so every choice keeps the edges on the tap's own nets
# within 0.35 ns on the estimates.
set tap_drivers {}
set gate_tap_drivers {}
foreach size {16 8 4} {
  lappend tap_drivers sky130_fd_sc_hd__clkinv_$size
  lappend gate_tap_drivers sky130_fd_sc_hd__clkbuf_$size
}

proc drivers_of_tap {net} {
  expr {[dict exists $::gate_taps $net] ? $::gate_tap_drivers : $::tap_drivers}
}
set pad_cells {}
foreach size {2 4 8 16} {
  lappend pad_cells sky130_fd_sc_hd__clkbuf_$size
}
set pad_tolerance 0.01
set tap_slew 0.35                       ;# ns on placement estimates
set tap_pads [dict create]              ;# tap net to its buffers behind the trunk driver
set tap_leads [dict create]             ;# tap net to its buffers ahead of the trunk driver

# A tap's buffers: those ahead of its trunk driver and those between the driver and its tree.
proc trunk_driver {net} {
  foreach pad [lreverse [dict get $::tap_pads $net]] {
    set net [[$pad findITerm A] getNet]
  }
  driver_of $net
}

proc remove_pads {net} {
  foreach pad [dict get $::tap_pads $net] {
    set small [[$pad findITerm A] getNet]
    set kept [[$pad findITerm X] getNet]
    odb::dbInst_destroy $pad
    foreach term [$small getITerms] {
      $term disconnect
      $term connect $kept
    }
    odb::dbNet_destroy $small
  }
  foreach pad [dict get $::tap_leads $net] {
    set kept [[$pad findITerm A] getNet]
    set small [[$pad findITerm X] getNet]
    odb::dbInst_destroy $pad
    foreach term [$small getITerms] {
      $term disconnect
      $term connect $kept
    }
    odb::dbNet_destroy $small
  }
  dict set ::tap_pads $net {}
  dict set ::tap_leads $net {}
}

proc add_pad {term cell name} {
  set block [ord::get_db_block]
  set net [$term getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set way [odb::dbNet_create $block ${name}_in]
  $way setSigType CLOCK
  if {[$term isOutputSignal]} {
    $term disconnect
    $term connect $way
    [$pad findITerm A] connect $way
    [$pad findITerm X] connect $net
  } else {
    $term disconnect
    $term connect $way
    [$pad findITerm X] connect $way
    [$pad findITerm A] connect $net
  }
  lassign [term_xy $term] x y
  place_centred $pad $x $y
  return $pad
}

proc set_tap {net cell leads pads} {
  remove_pads $net
  set driver [trunk_driver $net]
  replace_cell [[$driver getInst] getName] $cell
  set input [[$driver getInst] findITerm A]
  set made {}
  foreach lead_cell $leads {
    lappend made [add_pad $input $lead_cell [$net getName]_lead[expr {[llength $made] + 1}]]
  }
  dict set ::tap_leads $net $made
  set made {}
  foreach pad_cell [lreverse $pads] {
    set made [linsert $made 0 [add_pad $driver $pad_cell [$net getName]_pad[expr {[llength $pads] - [llength $made]}]]]
    set driver [[lindex $made 0] findITerm A]
    set driver [driver_of [$driver getNet]]
  }
  dict set ::tap_pads $net $made
}

# Slowest edge on the tap's own part of the trunk: behind its driver, its buffers and its leads.
proc tap_edge {net} {
  set terms {}
  foreach inst [concat [list [[trunk_driver $net] getInst]] [dict get $::tap_pads $net] [dict get $::tap_leads $net]] {
    lappend terms {*}[[[output_of $inst] getNet] getITerms]
  }
  slowest_edge $terms
}

proc tap_mean {net} {
  estimate_parasitics -placement
  mean_late [dict get $::tap_samples $net]
}

proc fastest_taps {} {
  hold_trunk 0
  foreach net $::tap_nets {
    set_tap $net [lindex [drivers_of_tap $net] 0] {} {}
  }
  hold_trunk 1
  set latest 0.0
  foreach net $::tap_nets {
    set latest [expr {max($latest, [tap_mean $net])}]
  }
  return $latest
}

proc balance_taps {} {
  global tap_nets pad_cells pad_tolerance target
  set fastest [lindex $pad_cells end]
  set tails {{}}
  foreach lead [list {} [list $fastest] [list $fastest $fastest]] {
    foreach cell $pad_cells {
      lappend tails [concat $lead $cell]
    }
  }
  hold_trunk 0
  foreach net $tap_nets {
    set tap_drivers [drivers_of_tap $net]
    set_tap $net [lindex $tap_drivers 0] {} {}
    set start [tap_mean $net]
    set best [list [expr {abs($target - $start)}] [lindex $tap_drivers 0] {} {}]
    set choices [lmap leads $tails { list $leads {} }]
    foreach pads [lrange $tails 1 end] {
      lappend choices [list {} $pads]
    }
    foreach choice $choices {
      if {[lindex $best 0] <= $pad_tolerance} break
      lassign $choice leads pads
      foreach cell $tap_drivers {
        set_tap $net $cell $leads $pads
        set miss [expr {abs($target - [tap_mean $net])}]
        if {$miss < [lindex $best 0] && [tap_edge $net] <= $::tap_slew} {
          set best [list $miss $cell $leads $pads]
        }
      }
    }
    set_tap $net {*}[lrange $best 1 end]
    puts [format "cts: %s, %d registers from %.3f ns to %.3f ns against %.3f ns (%s, %d buffers ahead, %d behind)" \
      [$net getName] [llength [dict get $::tap_registers $net]] $start [tap_mean $net] $target [lindex $best 1] \
      [llength [lindex $best 2]] [llength [lindex $best 3]]]
  }
  hold_trunk 1
}

foreach net $tap_nets {
  dict set tap_pads $net {}
  dict set tap_leads $net {}
}
set target [fastest_taps]

# BRANCHES
# The SRAMs, the clock gates and the clock muxes hang on the trunk, each from the trunk net that
# brings it closest to the taps' registers, through a chain of repeaters whose first cell stands at
# the trunk, so that the trunk itself sees one small input more. That cell is a clkinv_4 on a net of
# inverted clock and a clkbuf_16 otherwise, and the rest are clkbuf_16. Plain inverters put an SRAM's
# falling edge up to 0.37 ns after its rising one. An SRAM clock pin is judged at both edges, and a
# gate or mux by its registers in the mode where core_clk reaches them.
# A far SRAM needs repeaters along its way: hung straight on a net, the first bank's clock pin saw a
# 0.99 ns edge. The three nearest trunk nets, and the pin's net, are each tried with the fewest
# repeaters that the distance asks for and with up to six more, which delay a branch that would come
# early. A chain is passed over where it would slow the edge at its pins past the tree's own, or that
# of the trunk net by more than 30 ps.
set branch_reach [dbu 400.0]            ;# longest way without a repeater
set branch_slew 0.30                    ;# ns at the slow corner, about the tree's own at its registers
set repeater_cell sky130_fd_sc_hd__clkbuf_16
set head_inverter sky130_fd_sc_hd__clkinv_4

# The taps are left out, since their buffers are chosen after the branches.
set candidates {}
foreach item $trunk_nets {
  lassign $item net depth
  if {$depth == 0 || $depth >= 2} {
    lappend candidates [list $net [expr {$depth % 2}]]
  }
}
set candidate_count 3                   ;# nearest trunk nets tried for each branch
set extra_links 6                       ;# repeaters tried beyond the fewest

# Late arrivals that judge a branch: the rising and falling edge at an SRAM clock pin, the falling
# one less half a period, or the mean at up to 32 of a group's registers in its own scene.
proc edge_times {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> rise] ||
      ![regexp {\(core_clk v\) r \S+ f [-0-9.]+:([-0-9.]+)} $text -> fall]} {
    error "cts: no arrival of core_clk at [get_full_name $pin] in $scene"
  }
  list $rise $fall
}

proc branch_times {branch} {
  lassign $branch pin scene judged
  if {$scene eq "sram"} {
    lassign [edge_times [get_pins [pin_name $judged]] func_slow] rise fall
    set fall_time [sta::time_sta_ui [lindex [[lindex [get_clocks core_clk] 0] waveform] 1]]
    return [list $rise [expr {$fall - $fall_time}]]
  }
  set sum 0.0
  foreach register $judged {
    set sum [expr {$sum + [lindex [edge_times $register $scene] 0]}]
  }
  list [expr {$sum / [llength $judged]}]
}

proc miss_of {times target} {
  tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $target)} }]
}

# Each branch: the pin to hang, the scene that judges it (sram for both edges), the judged pins and a
# name for its repeaters.
set branches {}
foreach branch $sram_branches {
  lassign $branch pin sram_clock
  lappend branches [list $pin sram $sram_clock [regsub -all {[.]} [[$sram_clock getInst] getName] _]]
}
foreach term $gated_pins {
  set inst [$term getInst]
  set scene [expr {[[$term getMTerm] getName] eq "CLK" ? "func_slow" : "shift_slow"}]
  lappend branches [list $term $scene [sample [registers_below [[output_of $inst] getNet]]] [regsub -all {[.]} [$inst getName] _]]
}

# A chain from a trunk net to a pin: its first cell at the trunk, the rest evenly along the way.
proc build_chain {pin net inverted links base} {
  set block [ord::get_db_block]
  lassign [term_xy $pin] px py
  lassign [term_xy [lindex [nearest_term $net $px $py] 1]] x y
  set chain {}
  set input $net
  for {set step 0} {$step < $links} {incr step} {
    set cell [expr {$step == 0 && $inverted ? $::head_inverter : $::repeater_cell}]
    set name ${base}_clock_repeater$step
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set way [odb::dbNet_create $block ${name}_clock]
    $way setSigType CLOCK
    [$repeater findITerm A] connect $input
    [output_of $repeater] connect $way
    place_centred $repeater [expr {$x + ($px - $x) * $step / $links}] [expr {$y + ($py - $y) * $step / $links}]
    lappend chain $repeater
    set input $way
  }
  $pin connect $input
  return $chain
}

proc remove_chain {pin chain} {
  $pin disconnect
  foreach repeater $chain {
    set way [[output_of $repeater] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $way
  }
}

# Every way of hanging each branch is timed alone, and the target is the latest tap or the earliest
# that the latest branch can come, whichever is later.
estimate_parasitics -placement
set trials [dict create]                ;# branch index to its ways and their times
set index 0
foreach branch $branches {
  lassign $branch pin scene judged base
  lassign [term_xy $pin] px py
  set ways {}
  set sharpest {}
  set nearest [lsort -integer -index 0 [lmap item $candidates { list [lindex [nearest_term [lindex $item 0] $px $py] 0] $item }]]
  set tried [lrange $nearest 0 $candidate_count-1]
  lappend tried [list [lindex [nearest_term $clock_net $px $py] 0] [list $clock_net 0]]
  foreach pair [lsort -unique $tried] {
    lassign $pair distance item
    lassign $item net inverted
    set trunk_edge [slowest_edge [$net getITerms]]
    set fewest [expr {max(1, int(ceil(double($distance) / $branch_reach)))}]
    if {$distance <= $branch_reach && !$inverted} {
      set fewest 0
    }
    for {set links $fewest} {$links <= $fewest + $extra_links} {incr links} {
      set chain [build_chain $pin $net $inverted $links $base]
      estimate_parasitics -placement
      set edges [list $pin]
      if {$scene eq "sram"} {
        lappend edges $judged
      }
      set edge [slowest_edge $edges]
      if {$sharpest eq {} || $edge < $sharpest} {
        set sharpest $edge
      }
      if {$edge <= $branch_slew && [slowest_edge [$net getITerms]] <= $trunk_edge + 0.03} {
        lappend ways [list $item $links [branch_times $branch]]
      }
      remove_chain $pin $chain
    }
  }
  if {![llength $ways]} {
    error "cts: no trunk net near [pin_name $pin] keeps its edges within $branch_slew ns (best $sharpest ns)"
  }
  set earliest [tcl::mathfunc::min {*}[lmap way $ways { tcl::mathfunc::max {*}[lindex $way 2] }]]
  puts [format "cts: %s can come at %.3f ns at the earliest, %d ways" [pin_name $pin] $earliest [llength $ways]]
  set target [expr {max($target, $earliest)}]
  dict set trials $index $ways
  incr index
}

set hung [dict create]                  ;# branch index to its trunk net, repeater count and chain
set index 0
foreach branch $branches {
  lassign $branch pin scene judged base
  set best {}
  foreach way [dict get $trials $index] {
    set miss [miss_of [lindex $way 2] $target]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss {*}$way]
    }
  }
  lassign $best miss item links
  dict set hung $index [list $item $links [build_chain $pin {*}$item $links $base]]
  puts [format "cts: %s hangs from %s through %d repeaters, %.3f ns off the target of %.3f ns" \
    [pin_name $pin] [[lindex $item 0] getName] $links $miss $target]
  incr index
}
global_connect
legalize
balance_taps

# The taps' buffers and the other branches load the trunk, so each chain is fitted again on its own
# trunk net, with up to two repeaters more or fewer.
set index 0
foreach branch $branches {
  lassign $branch pin scene judged base
  lassign [dict get $hung $index] item links chain
  lassign [term_xy $pin] px py
  set distance [lindex [nearest_term [lindex $item 0] $px $py] 0]
  remove_chain $pin $chain
  set best {}
  for {set count [expr {max(0, $links - 2)}]} {$count <= $links + 2} {incr count} {
    if {$count == 0 && ([lindex $item 1] || $distance > $branch_reach)} continue
    set chain [build_chain $pin {*}$item $count $base]
    estimate_parasitics -placement
    set miss [miss_of [branch_times $branch] $target]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $count]
    }
    remove_chain $pin $chain
  }
  build_chain $pin {*}$item [lindex $best 1] $base
  incr index
}
foreach pad [concat {*}[dict values $tap_pads] {*}[dict values $tap_leads]] {
  $pad setDoNotTouch 1
}
global_connect
legalize
estimate_parasitics -placement
foreach branch $branches {
  puts [format "cts: %s %.3f ns off the target" [pin_name [lindex $branch 0]] [miss_of [branch_times $branch] $target]]
}

# GATE TRIM
# The builder balances the gates of a tap against each other, but a gate with one register drives it
# sooner than one with twelve. Each gate whose registers come more than gate_tolerance under the
# target takes up to three clkbuf cells ahead of its clock input, whichever count and size comes
# nearest. The gates keep the strongest cell: a weaker one delays as well, but sdlclkp_1 and
# sdlclkp_2 left edges of 0.44 to 0.74 ns at their registers after routing (run 28).
set gate_tolerance 0.05
set gate_cells {sky130_fd_sc_hd__sdlclkp_4}
set gate_leads {{}}
foreach count {1 2 3} {
  foreach cell $pad_cells {
    lappend gate_leads [lrepeat $count $cell]
  }
}

proc set_gate {member cell leads} {
  set clock_pin [$member findITerm CLK]
  set input [$clock_pin getNet]
  while {[string match *_gate_lead* [[[driver_of $input] getInst] getName]]} {
    set lead [[driver_of $input] getInst]
    set outer [[$lead findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $outer
    odb::dbInst_destroy $lead
    odb::dbNet_destroy $input
    set input $outer
  }
  replace_cell [$member getName] $cell
  set index 0
  foreach lead_cell $leads {
    add_pad $clock_pin $lead_cell [regsub -all {[.]} [$member getName] _]_gate_lead[incr index]
  }
}


set trimmed 0
estimate_parasitics -placement
foreach member [dict keys $gate_members] {
  set pins [sample [registers_below [[output_of $member] getNet]]]
  set start [mean_late $pins]
  if {$target - $start <= $gate_tolerance} continue
  set best [list [expr {$target - $start}] [[$member getMaster] getName] {}]
  foreach leads $gate_leads {
    foreach cell $gate_cells {
      set_gate $member $cell $leads
      estimate_parasitics -placement
      set miss [expr {abs($target - [mean_late $pins])}]
      if {$miss < [lindex $best 0] - 0.005} {
        set best [list $miss $cell $leads]
      }
    }
    if {[lindex $best 0] <= $gate_tolerance} break
  }
  set_gate $member {*}[lrange $best 1 end]
  estimate_parasitics -placement
  incr trimmed
  puts [format "cts: %s, %d registers from %.3f ns to %.3f ns against %.3f ns (%s, %d buffers ahead)" \
    [$member getName] [llength [registers_below [[output_of $member] getNet]]] $start [mean_late $pins] $target \
    [lindex $best 1] [llength [lindex $best 2]]]
}
puts "cts: $trimmed clock gates trimmed"

# The gates and their delay buffers are held from here on. Repair sized gates for their enables and
# so moved their registers' clocks, which its own timing did not see: the repair was taken back as
# worse than it began, and setup stayed at -1.21 ns (run 28).
foreach member [dict keys $gate_members] {
  $member setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match *_gate_lead* [$inst getName]] || [regexp {\.u_gate(_\w+)?_leaf\d+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect
legalize

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scenes tree
report_clock_trees tree

# REPAIR
# Hold is repaired with a margin at both corners, since the fast corner's hold moves most between
# placement estimates and extracted wires. Setup keeps a margin as well, because paths between the
# two halves of the trunk share only the pin's net and bear the full 5% derates on both sides.
set hold_margin 0.15
set setup_margin 0.50
keep_test_trees
repair_design
keep_test_trees
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
legalize
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
report_scenes repaired
report_clock_trees repaired
report_area repaired

write_stage
