# CLOCK DOMAINS
# A flop's domain is the port or cell that its clock comes from, traced back through buffers,
# inverters and clock gates. Each lane and the ring end at their clock mux.
proc signal_terms {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend found [$mterm getName]
    }
  }
  return $found
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return "port [$port getName]"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs [signal_terms $master INPUT]
    if {[llength $inputs] == 1} {
      set net [[$inst findITerm [lindex $inputs 0]] getNet]
    } elseif {[string match *lclkp* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return "unclocked"
}

# A chain ends on a flop whose data comes through logic of two inputs or more, which no
# synchronizer stage does: those take a flop, a port or a tie straight.
proc safe_end {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  if {[$master findMTerm CLK] ne "NULL" || [$master getName] eq $::tie_cell} {
    return 0
  }
  expr {[llength [signal_terms $master INPUT]] >= 2}
}

# Spare flops stay off the chains, with every input tied, until a metal fix takes one.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c\d+_} [$inst getName]]} continue
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    dict lappend domains [clock_domain $inst] $inst
  }
}
set core_domain "port $scan_core_clock"
if {![dict exists $domains $core_domain]} {
  error "stitch: no flop is clocked from $scan_core_clock"
}
dict for {domain flops} $domains {
  puts "stitch: [llength $flops] flops in domain $domain"
}

# CHAINS
# Other domains get a chain each, and the core the rest, cut by x into slices of equal count.
proc by_location {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }
}

# Lane and ring chains take the lowest numbers, in the order of their clock muxes' names
# (lane 0 to 3, then the ring), so that each scan port pair keeps one clock from run to run.
set chains {}
foreach domain [lsort [dict keys $domains]] {
  if {$domain ne $core_domain} {
    if {![string match "cell *_clock_mux*" $domain]} {
      error "stitch: flops clocked from $domain, which is neither the core clock nor a clock mux"
    }
    lappend chains [dict get $domains $domain]
  }
}
set core_flops [dict get $domains $core_domain]
set core_chains [expr {$scan_chains - [llength $chains]}]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
if {$core_chains < 1 || $per_chain > $scan_chain_limit} {
  error "stitch: [llength $core_flops] core flops do not fit $core_chains chains of $scan_chain_limit"
}
set sorted [lmap item [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [$flop getLocation] 0] $flop }]] { lindex $item 1 }]
set core_list {}
for {set i 0} {$i < $core_chains} {incr i} {
  lappend core_list [lrange $sorted [expr {$i * $per_chain}] [expr {($i + 1) * $per_chain - 1}]]
}

# STITCHING
# Core chains follow, numbered west to east, and each chain is ordered in bands of rows, turning at each band.
proc centre_x {flops} {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [$flop getLocation] 0]
  }
  expr {$sum / max(1, [llength $flops])}
}
set chains [concat $chains [lsort -command {apply {{a b} { expr {[centre_x $a] - [centre_x $b]} }}} $core_list]]

proc q_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$flop getName]_scan_q"]
    $q connect $net
  }
  $q getNet
}

set index 0
foreach flops $chains {
  set band [dbu 40.0]
  set ordered [by_location $flops $band]
  set last [expr {[llength $ordered] - 1}]
  for {set k $last} {$k >= 0 && ![safe_end [lindex $ordered $k]]} {incr k -1} {}
  if {$k < 0} {
    error "stitch: chain $index has no flop that may end it"
  }
  set ordered [concat [lreplace $ordered $k $k] [list [lindex $ordered $k]]]

  set port_in [$block findBTerm "$scan_in_port\[$index\]"]
  set port_out [$block findBTerm "$scan_out_port\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "stitch: no scan ports for chain $index"
  }
  if {[$port_in getNet] eq "NULL"} {
    $port_in connect [odb::dbNet_create $block "$scan_in_port\[$index\]"]
  }
  set previous [$port_in getNet]
  foreach flop $ordered {
    [$flop findITerm SCD] connect $previous
    set previous [q_net $flop]
  }

  # The RTL ties each scan output low: its tie and buffer go.
  set old [$port_out getNet]
  $port_out disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set inst [[lindex [$old getITerms] 0] getInst]
    set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  $port_out connect $previous
  puts "stitch: chain $index of [llength $ordered] flops, ends on [[lindex $ordered end] getName]"
  incr index
}
