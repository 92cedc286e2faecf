# CORNERS AND MODES
# Both corners are loaded in one session. The SRAMs have a typical view only, which serves both
# corners under the derate that the SDC sets on them.
set scenes {func_slow func func_fast func shift_slow shift shift_fast shift}

proc read_scene_kit {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(FAST_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc scene_libraries {scene} {
  set cells [expr {[string match *_slow $scene] ? $::env(SLOW_LIB) : $::env(FAST_LIB)}]
  concat $cells $::env(MACRO_LIBS)
}

# A constraint that matches nothing is a fault of the run, not a warning. The layout's own budgets
# (the Gray buses' 2.0 ns) hold until the last repair asks for the specification's.
proc read_modes {{layout_budgets 1}} {
  set ::layout_budgets $layout_budgets
  foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
    with_output_to_variable text { read_sdc -mode $mode $sdc }
    puts -nonewline $text
    set unmatched [regexp -all -line {not found|does nothing} $text]
    if {$unmatched} {
      error "$::env(STAGE): $unmatched constraints of $mode match nothing"
    }
  }
  if {![info exists ::scenes_defined]} {
    foreach {scene mode} $::scenes {
      define_scene $scene -mode $mode -liberty [scene_libraries $scene]
    }
    set ::scenes_defined 1
  }
}

proc read_stage_scenes {} {
  read_scene_kit
  read_db $::env(STAGE_INPUT)
  set_layout_rules
}

# SRAM TIES AND LEGALISATION
# The SRAM ties were set by the floorplan and move for legalisation only, so that their neighbours
# keep the padding as well.
proc legalize {} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tie_cell && [$inst getPlacementStatus] eq "FIRM"} {
      lappend ties $inst
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -masters $::tie_cell -left $::tie_padding -right $::tie_padding
  detailed_placement
  foreach tie $ties {
    $tie setPlacementStatus FIRM
  }
  check_placement -verbose
}

# REPORTS
# Summary lines start with the stage name, so that a run record can collect them from the log.
proc report_scenes {step} {
  foreach {scene mode} $::scenes {
    set handle [sta::find_scene $scene]
    puts [format "%s: %s %-10s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $::env(STAGE) $step $scene \
      [worst_slack -max -scene $scene] [expr {1e9 * [sta::total_negative_slack_scene_cmd $handle max]}] \
      [worst_slack -min -scene $scene] [expr {1e9 * [sta::total_negative_slack_scene_cmd $handle min]}]]
  }
}

# Cell count and area leave out taps, decap and fill. Utilization is that of sign-off: cells, taps
# and SRAMs over the core.
proc report_area {step} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER" && ![string match *__decap_* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "%s: %s %d cells, cell area %.0f um2, utilization %.1f %%" $::env(STAGE) $step $cells $cell_area \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# Latency and skew of each clock at its register and SRAM clock pins on the rising edge, derates
# included. Clock gates are no sinks here: a gate sits earlier than its registers by its own branch.
proc report_clock_trees {step} {
  foreach {scene mode} $::scenes {
    with_output_to_variable text { report_clock_latency -scenes $scene -digits 3 }
    puts -nonewline $text
    foreach block [lrange [split [string map [list "\nClock " "\x01"] "\n$text"] "\x01"] 1 end] {
      set clock [lindex [split $block] 0]
      if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $block -> early late skew]} {
        puts [format "%s: %s clock %-10s %-9s latency %.3f to %.3f ns, skew %.3f ns" $::env(STAGE) $step $scene $clock $early $late $skew]
      }
    }
  }
}
