source flow/settings.tcl

read_stage_db
set_layout_rules
set block [ord::get_db_block]
set db [ord::get_db]

# CLUSTER PLAN
set spare_plan flow/spare_clusters.txt
set plan [open $spare_plan]
set clusters {}
set cells {}
foreach line [split [read $plan] \n] {
  if {[regexp {^cluster (\d+) ([-0-9.]+) ([-0-9.]+)$} $line -> number x y]} {
    lappend clusters $number
  } elseif {[regexp {^\s+(spare_c(\d+)_(\w+)_(\d+))\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(N|FS)$} $line -> name number function index master x y orient]} {
    lappend cells [list $name $number $function $index $master $x $y $orient]
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    error "spares: unread line in $spare_plan: $line"
  }
}
close $plan
if {![llength $cells]} {
  error "spares: no cells in $spare_plan"
}

# Sites already taken, by row.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {max($cell_padding, $tie_padding) * $site_step}]

# TIE NETS
foreach number [lsort -unique $clusters] {
  foreach level {lo hi} {
    odb::dbNet_create $block spare_c${number}_$level
  }
}

# SPARE CELLS
# Every input goes to a tie net of its own cluster. NOR-type inputs are tied high and the rest low,
# so that each gate's off transistors are in series. The flops hold 0 with their clock and reset low.
set high_inputs {nor2 a21oi}
foreach cell $cells {
  lassign $cell name number function index master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set left [dbu $x]
  set bottom [dbu $y]
  set right [expr {$left + [$master getWidth]}]
  if {![dict exists $row_orients $bottom] || [dict get $row_orients $bottom] ne [expr {$orient eq "N" ? "R0" : "MX"}]} {
    error "spares: $name at ($x, $y) $orient is not on a row of that orientation"
  }
  foreach span [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}] {
    if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
      error "spares: $name at ($x, $y) overlaps a placed cell"
    }
  }
  dict lappend occupied $bottom [list $left $right]
  $inst setOrient [dict get $row_orients $bottom]
  $inst setLocation $left $bottom
  $inst setPlacementStatus LOCKED

  # The legaliser keeps its own padding from fixed cells, never theirs, so hard blockages hold the
  # padding sites beside each spare. The finish stage removes them ahead of fill.
  set top [expr {$bottom + [$master getHeight]}]
  odb::dbBlockage_create $block [expr {$left - $pad}] $bottom $left $top
  odb::dbBlockage_create $block $right $bottom [expr {$right + $pad}] $top

  set lo [$block findNet spare_c${number}_lo]
  set hi [$block findNet spare_c${number}_hi]
  if {$function eq "tie"} {
    if {$index == 0} {
      [$inst findITerm LO] connect $lo
    } else {
      [$inst findITerm HI] connect $hi
    }
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      $term connect [expr {$function in $high_inputs ? $hi : $lo}]
    }
  }
}
global_connect

# Every cluster has its two ties.
foreach number [lsort -unique $clusters] {
  foreach level {lo hi} pin {LO HI} {
    set drivers [lmap term [[$block findNet spare_c${number}_$level] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $drivers] != 1 || [[$drivers getMTerm] getName] ne $pin} {
      error "spares: spare_c${number}_$level is not driven by one tie's $pin"
    }
  }
}

# Repair, resizing and the later stages leave every spare cell and tie net as placed here.
set area 0.0
foreach cell $cells {
  set inst [$block findInst [lindex $cell 0]]
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach number [lsort -unique $clusters] {
  foreach level {lo hi} {
    [$block findNet spare_c${number}_$level] setDoNotTouch 1
  }
}
puts [format "spares: %d cells in %d clusters, %.1f um2, fixed and held" [llength $cells] \
  [llength [lsort -unique $clusters]] $area]

write_stage
