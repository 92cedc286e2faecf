source flow/settings.tcl

proc fail {message} {
  puts "FAIL spares: $message"
  exit 1
}

foreach name {SPARES_DB SPARE_PLAN SPARE_REACH SPARE_TIE_SPAN SPARE_MIN_GATES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set reach $::env(SPARE_REACH)
set tie_span $::env(SPARE_TIE_SPAN)
set min_gates $::env(SPARE_MIN_GATES)
if {![file readable $::env(SPARES_DB)]} {
  fail "no database at $::env(SPARES_DB)"
}
if {![file readable $::env(SPARE_PLAN)]} {
  fail "no plan at $::env(SPARE_PLAN)"
}

# SPARE MAP
# After a metal-only ECO the map lists the spares in use and the cells left with open outputs. A used
# spare keeps its planned master and place, and every figure of free spares leaves it out.
set used_spares [dict create]
set left_cells [dict create]
set spare_map ""
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
  set spare_map $::env(SPARE_MAP)
  source [file join [file dirname [info script]] spare_map.tcl]
  if {[catch {read_spare_map $spare_map} map]} {
    fail $map
  }
  set used_spares [dict get $map used]
  set left_cells [dict get $map left]
}

# PLAN
set plan [open $::env(SPARE_PLAN)]
set planned [dict create]
set centres [dict create]
foreach line [split [read $plan] \n] {
  if {[regexp {^cluster (\d+) ([-0-9.]+) ([-0-9.]+)$} $line -> number x y]} {
    dict set centres $number [list $x $y]
  } elseif {[regexp {^\s+(spare_c(\d+)_(\w+)_(\d+))\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(N|FS)$} $line -> name number function index master x y orient]} {
    dict set planned $name [list $number $function $index $master $x $y $orient]
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    fail "unread line in $::env(SPARE_PLAN): $line"
  }
}
close $plan
if {![dict size $planned]} {
  fail "no cells in $::env(SPARE_PLAN)"
}

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set faults {}

# MASTERS AND PLACES
# Each spare is the planned cell at the planned place, fixed and held against repair.
dict for {name cell} $planned {
  lassign $cell number function index master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  lassign [$inst getLocation] left bottom
  set want_orient [expr {$orient eq "N" ? "R0" : "MX"}]
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is [[$inst getMaster] getName], planned $master"
  }
  if {$left != [dbu $x] || $bottom != [dbu $y] || [$inst getOrient] ne $want_orient} {
    lappend faults [format "%s at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" $name [um $left] [um $bottom] \
      [$inst getOrient] $x $y $want_orient]
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    lappend faults "$name is not held (dont_touch)"
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c\d+_} [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    lappend faults "[$inst getName] is not in the plan"
  }
}
dict for {name entry} $used_spares {
  set inst [$block findInst $name]
  if {![dict exists $planned $name]} {
    lappend faults "used spare $name is not in the plan"
  } elseif {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend faults "used spare $name is [[$inst getMaster] getName], the map says [lindex $entry 0]"
  }
}

# HOOKUP
# Inputs on the tie nets of their own cluster, flop clocks and resets low, outputs open.
proc tie_net {term number} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[regexp "^spare_c${number}_(lo|hi)\$" [$net getName] -> level]} {
    return $level
  }
  return ""
}

proc drives_load {term} {
  set net [$term getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# A used spare must drive a load. Its inputs may stay on the tie nets.
dict for {name cell} $planned {
  lassign $cell number function index
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[dict exists $used_spares $name]} {
    set loads [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [drives_load $term] ? 1 : [continue]} }]
    if {![llength $loads]} {
      lappend faults "$name is used in the map, but none of its outputs drives a load"
    }
    continue
  }
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {[$term isInputSignal]} {
      set level [tie_net $term $number]
      if {$level eq ""} {
        lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie net of cluster $number"
      } elseif {$function eq "flop" && $pin in {CLK RESET_B} && $level ne "lo"} {
        lappend faults "$name/$pin is tied high"
      }
    } elseif {$function eq "tie" && $pin eq [lindex {LO HI} $index]} {
      if {[tie_net $term $number] ne [lindex {lo hi} $index]} {
        lappend faults "$name/$pin does not drive spare_c${number}_[lindex {lo hi} $index]"
      }
    } elseif {[$term isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        lappend faults "$name/$pin drives [$net getName], not left open"
      }
    }
  }
}

# LEFT CELLS
# With a map, every cell besides the spares that has outputs and drives no load must be a left cell
# of the map, and every left cell must drive none.
if {$spare_map ne ""} {
  set open_cells [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_c\d+_} [$inst getName]]} continue
    set outputs 0
    set loaded 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      incr outputs
      incr loaded [drives_load $term]
    }
    if {$outputs && !$loaded} {
      dict set open_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  dict for {name master} $open_cells {
    if {![dict exists $left_cells $name]} {
      lappend faults "$name ($master) drives no load and is not a left cell of the map"
    }
  }
  dict for {name master} $left_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "left cell $name is not in the layout"
    } elseif {![dict exists $open_cells $name]} {
      lappend faults "left cell $name drives a load"
    } elseif {[dict get $open_cells $name] ne $master} {
      lappend faults "left cell $name is [dict get $open_cells $name], the map says $master"
    }
  }
}

# TIE NETS
# One driver, the cluster's own tie, loads of the cluster only, and a short span.
set widest 0.0
foreach number [dict keys $centres] {
  foreach level {lo hi} pin {LO HI} {
    set net [$block findNet spare_c${number}_$level]
    if {$net eq "NULL"} {
      lappend faults "no net spare_c${number}_$level"
      continue
    }
    set drivers {}
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set owner [[$term getInst] getName]
      if {![string match "spare_c${number}_*" $owner]} {
        lappend faults "spare_c${number}_$level reaches $owner/[[$term getMTerm] getName]"
      }
      if {[$term isOutputSignal]} {
        lappend drivers "$owner/[[$term getMTerm] getName]"
      }
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $drivers] != 1 || ![regexp "^spare_c${number}_tie_\\d+/$pin\$" [lindex $drivers 0]]} {
      lappend faults "spare_c${number}_$level is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
    }
    if {[llength [$net getBTerms]]} {
      lappend faults "spare_c${number}_$level reaches a port"
    }
    if {[llength $xs]} {
      set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set widest [expr {max($widest, $span)}]
      if {$span > $tie_span} {
        lappend faults [format "spare_c%s_%s spans %.1f um, limit %.1f um" $number $level $span $tie_span]
      }
    }
  }
}

# INVENTORY
# By function and by quarter of the core's width.
set core [$block getCoreArea]
set quarter [expr {[$core dx] / 4}]
set by_type [dict create]
set by_region [dict create]
set free_by_type [dict create]
set free_by_region [dict create]
set used_by_cluster [dict create]
set area 0.0
set count 0
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_(\w+)_\d+$} [$inst getName] -> number function]} continue
  set master [$inst getMaster]
  dict incr by_type "$function [regsub {^sky130_fd_sc_hd__} [$master getName] {}]"
  set box [$inst getBBox]
  set region [expr {min(3, ([$box xMin] - [$core xMin]) / $quarter)}]
  dict incr by_region $region
  if {[dict exists $used_spares [$inst getName]]} {
    dict incr used_by_cluster $number
  } elseif {$function ne "tie"} {
    dict incr free_by_type "$function [regsub {^sky130_fd_sc_hd__} [$master getName] {}]"
    dict incr free_by_region $region
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr count
  dict lappend members $number $inst
}
foreach type [lsort [dict keys $by_type]] {
  set free_here [expr {[dict exists $free_by_type $type] ? [dict get $free_by_type $type] : 0}]
  puts [format "spares: type %-22s %5d%s" $type [dict get $by_type $type] \
    [expr {$spare_map ne "" && ![string match tie* $type] ? [format ", %d free" $free_here] : ""}]]
}
if {$spare_map ne ""} {
  dict for {name entry} $used_spares {
    puts "spares: used $name ([lindex $entry 0]) for [lindex $entry 1]"
  }
  dict for {name master} $left_cells {
    puts "spares: left $name ($master), outputs open"
  }
  foreach number [lsort [dict keys $used_by_cluster]] {
    puts "spares: cluster $number, [dict get $used_by_cluster $number] used"
  }
}
for {set region 0} {$region < 4} {incr region} {
  set from [um [expr {[$core xMin] + $region * $quarter}]]
  set count_here [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
  set free_here [expr {[dict exists $free_by_region $region] ? [dict get $free_by_region $region] : 0}]
  puts [format "spares: region x %7.1f to %7.1f um %5d cells%s" $from [expr {$from + [um $quarter]}] $count_here \
    [expr {$spare_map ne "" ? [format ", %d free besides the ties" $free_here] : ""}]]
}

# CLUSTERS
# A cluster serves its registers with at least one flop and min_gates gates in place. With a map,
# only free spares count, so the reach is that of the next fix.
set serving {}
set free 0
dict for {number insts} $members {
  set flops 0
  set gates 0
  set xs {}
  set ys {}
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {[dict exists $used_spares [$inst getName]]} continue
    if {![string match *__conb_* $name]} {
      incr free
    }
    if {[string match *__sdf* $name]} {
      incr flops
    } elseif {![string match *__conb_* $name]} {
      incr gates
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {$flops >= 1 && $gates >= $min_gates} {
    lappend serving [list $number [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
}
set kind [expr {$spare_map eq "" ? "a flop and $min_gates gates" : "a free flop and $min_gates free gates"}]
puts [format "spares: %d cells, %.1f um2, %d clusters of which %d with %s, widest tie net %.1f um" \
  $count $area [dict size $members] [llength $serving] $kind $widest]
if {$spare_map ne ""} {
  puts "spares: [dict size $used_spares] used and $free free spares besides the ties, [dict size $left_cells] left cells (map $spare_map)"
}
if {![llength $serving]} {
  fail "no cluster has $kind"
}

# REACH
# Every register, from the centre of its cell to the centre of the nearest serving cluster.
set worst [dict create]
set beyond 0
set registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {__s?e?df} [[$inst getMaster] getName]] || [dict exists $left_cells $name]} continue
  if {[regexp {^spare_c\d+_} $name] && ![dict exists $used_spares $name]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach cluster $serving {
    lassign $cluster number cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $number]
    }
  }
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top level"}]
  set distance [um [lindex $best 0]]
  if {![dict exists $worst $unit] || $distance > [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $distance $name [lindex $best 1]]
  }
  if {$distance > $reach} {
    incr beyond
  }
}
foreach unit [lsort -command {apply {{a b} { expr {[lindex [dict get $::worst $b] 0] > [lindex [dict get $::worst $a] 0] ? 1 : -1} }}} [dict keys $worst]] {
  lassign [dict get $worst $unit] distance name number
  puts [format "spares: reach %-14s %6.1f um, %s to cluster %s" $unit $distance $name $number]
}
if {$beyond} {
  lappend faults "$beyond of $registers registers lie more than $reach um from a serving cluster"
}

foreach fault $faults {
  puts "spares: fault $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults, the first: [lindex $faults 0]"
}
if {$spare_map ne ""} {
  puts "PASS spares: $count cells in [dict size $members] clusters, [dict size $used_spares] used and $free free, every one of $registers registers within $reach um of $kind"
} else {
  puts "PASS spares: $count cells in [dict size $members] clusters, every one of $registers registers within $reach um"
}
