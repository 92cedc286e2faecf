set failures 0
set passes 0

proc verdict {item ok detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $item: $detail"
    } else {
        incr failures
        puts "FAIL $item: $detail"
    }
}

proc some {names {count 5}} {
    set shown [lrange $names 0 [expr {$count - 1}]]
    if {[llength $names] > $count} {
        lappend shown "and [expr {[llength $names] - $count}] more"
    }
    return [join $shown ", "]
}

proc refuse {detail} {
    puts "FAIL input: $detail"
    puts "floorplan: 0 passed, 1 failed"
    exit 2
}

# TARGETS
set utilization_target 45.0
set utilization_tolerance 2.0        ;# percentage points either way
set aspect_target 5.0
set aspect_tolerance 0.01            ;# share of the target
set macro_count 7
set macro_orient MX
set south_band_um 15.0               ;# rows for taps and port-1 ties below the macro row
set macro_gap_um 15.0
set channel_um 100.0                 ;# gaps narrower than this are macro gaps, not the readout channel
set top_grid_um 6.9
set top_offset_um 0.8
set top_tolerance_um 0.5
set routing_layers {met1 met4}
set scan_chains 16
set core_chain_flops 1000

# INPUTS
foreach name {FLOORPLAN_DEF FLOORPLAN_LEFS FLOORPLAN_SETTINGS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        refuse "$name is not set"
    }
}
foreach path [concat $::env(FLOORPLAN_LEFS) [list $::env(FLOORPLAN_DEF) $::env(FLOORPLAN_SETTINGS)]] {
    if {![file readable $path]} {
        refuse "cannot read $path"
    }
}

# The flow's settings are read in an interpreter of their own, so that their names stay apart.
set settings [interp create]
if {[catch {$settings eval [list source $::env(FLOORPLAN_SETTINGS)]} message]} {
    refuse "reading $::env(FLOORPLAN_SETTINGS) stopped: $message"
}

proc setting {name} {
    global settings
    if {[catch {$settings eval [list set $name]} value]} {
        return "(unset)"
    }
    return $value
}

if {[catch {
    foreach lef $::env(FLOORPLAN_LEFS) {
        read_lef $lef
    }
    read_def $::env(FLOORPLAN_DEF)
} message]} {
    refuse "reading the layout stopped: $message"
}

set db [ord::get_db]
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
if {[llength [$block getInsts]] == 0} {
    refuse "$::env(FLOORPLAN_DEF) holds no instance"
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set core_bottom [$core yMin]
set core_height [expr {[$core yMax] - [$core yMin]}]

# INSTANCE KINDS
proc is_physical {master} {
    set type [$master getType]
    if {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type] || [string match ENDCAP* $type]} {
        return 1
    }
    return [regexp {__(decap|fill|tapvpwrvgnd|lpflow_decapkapwr)_} [$master getName]]
}

proc pin_of {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    return ""
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# UTILIZATION
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core in cells and macros, target %.0f%% +/- %.0f points (cells %.3f mm2, macros %.3f mm2, core %.3f mm2)" \
        $utilization $utilization_target $utilization_tolerance \
        [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$macro_area / $dbu / $dbu / 1e6}] [expr {$core_area / $dbu / $dbu / 1e6}]]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
    [format "die %s x %s um, %.3f:1, target %.0f:1 +/- %.0f%%" [um [$die dx]] [um [$die dy]] $aspect $aspect_target [expr {100 * $aspect_tolerance}]]

# MACRO LEGALITY
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend illegal "$name unplaced"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict "macro legality" [expr {![llength $illegal]}] \
    [expr {[llength $illegal] ? [some $illegal] : "[llength $macros] macros placed inside the core, on grid, apart"}]

# CELL PLACEMENT
if {[catch {check_placement -verbose} message]} {
    verdict placement 0 "check_placement: $message"
} else {
    verdict placement 1 "check_placement found no violation"
}

# SUPPLY CONNECTIONS
set open_supplies {}
set supply_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            dict set supply_nets [$net getName] $kind
        }
    }
}
verdict "supply pins" [expr {![llength $open_supplies] && [dict size $supply_nets]}] \
    [expr {[llength $open_supplies] ? "[llength $open_supplies] supply pins on no net of their kind: [some $open_supplies]" \
        : "every supply pin is on [join [dict keys $supply_nets] { or }]"}]

foreach net [dict keys $supply_nets] {
    if {[catch {check_power_grid -net $net} message]} {
        verdict "supply grid $net" 0 "check_power_grid: $message"
    } else {
        verdict "supply grid $net" 1 "check_power_grid found every instance connected"
    }
}

# KEEP-OUTS
# A macro side is kept clear by the macro's own halo, by placement blockages along it, or by the core edge.
proc blocked_share {x0 y0 x1 y1 along} {
    global block
    set spans {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0} continue
        if {$along eq "x"} {
            lappend spans [list [expr {max([$box xMin], $x0)}] [expr {min([$box xMax], $x1)}]]
        } else {
            lappend spans [list [expr {max([$box yMin], $y0)}] [expr {min([$box yMax], $y1)}]]
        }
    }
    set covered 0
    set reach [expr {$along eq "x" ? $x0 : $y0}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$high <= $reach} continue
        set covered [expr {$covered + $high - max($low, $reach)}]
        set reach $high
    }
    set length [expr {$along eq "x" ? $x1 - $x0 : $y1 - $y0}]
    return [expr {double($covered) / $length}]
}

set bare {}
set haloed 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set reach $dbu
    set sides [dict create \
        west [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax] y [expr {$halo eq "NULL" ? 0 : [$halo xMin]}] [expr {[$box xMin] <= [$core xMin]}]] \
        east [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax] y [expr {$halo eq "NULL" ? 0 : [$halo xMax]}] [expr {[$box xMax] >= [$core xMax]}]] \
        south [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin] x [expr {$halo eq "NULL" ? 0 : [$halo yMin]}] [expr {[$box yMin] <= [$core yMin]}]] \
        north [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}] x [expr {$halo eq "NULL" ? 0 : [$halo yMax]}] [expr {[$box yMax] >= [$core yMax]}]]]
    if {$halo ne "NULL"} {
        incr haloed
    }
    dict for {side strip} $sides {
        lassign $strip x0 y0 x1 y1 along margin at_edge
        if {$margin > 0 || $at_edge} continue
        if {[blocked_share $x0 $y0 $x1 $y1 $along] < 0.9} {
            lappend bare "[$inst getName] $side"
        }
    }
}
verdict "macro keep-outs" [expr {![llength $bare] && [llength $macros]}] \
    [expr {[llength $bare] ? "no halo or blockage along [some $bare]" \
        : "every side of every macro has a halo, a placement blockage or the core edge ($haloed of [llength $macros] macros with a halo)"}]

set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set open_gaps {}
set narrow_gaps {}
set gap_count 0
for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row [expr {$index - 1}]] getBBox]
    set east [[lindex $row $index] getBBox]
    set left [$west xMax]
    set right [$east xMin]
    if {$right - $left >= $channel_um * $dbu} continue
    incr gap_count
    if {$right - $left < $macro_gap_um * $dbu} {
        lappend narrow_gaps "[um [expr {$right - $left}]] um at x [um $left]"
    }
    set low [expr {max([$west yMin], [$east yMin])}]
    set high [expr {min([$west yMax], [$east yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $left + $dbu && [$box xMax] >= $right - $dbu && [$box yMin] <= ($low + $high) / 2 && [$box yMax] >= ($low + $high) / 2} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_gaps "x [um $left] to [um $right]"
    }
}
verdict "macro gaps" [expr {![llength $open_gaps] && ![llength $narrow_gaps]}] \
    [expr {[llength $open_gaps] || [llength $narrow_gaps] ? [string trim "[expr {[llength $open_gaps] ? "without a placement blockage: [some $open_gaps]" : ""}] [expr {[llength $narrow_gaps] ? "narrower than $macro_gap_um um: [some $narrow_gaps]" : ""}]"] \
        : "$gap_count gaps between macros, each at least $macro_gap_um um wide and under a placement blockage"}]

# MACRO ROW
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ne $macro_orient} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
verdict "macro orientation" [expr {[llength $macros] == $macro_count && ![llength $turned]}] \
    [expr {[llength $turned] || [llength $macros] != $macro_count ? "[llength $macros] macros of $macro_count, not $macro_orient: [some $turned]" \
        : "all $macro_count macros are $macro_orient"}]

set misplaced {}
set lowest_top ""
set highest_bottom ""
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box yMin] - $core_bottom < $south_band_um * $dbu} {
        lappend misplaced "$name [um [expr {[$box yMin] - $core_bottom}]] um above the core edge"
    }
    if {[$box yMax] > $core_bottom + $core_height / 2} {
        lappend misplaced "$name reaches the north half"
    }
    set above [expr {fmod(double([$box yMax]) - $top_offset_um * $dbu + $top_tolerance_um * $dbu, $top_grid_um * $dbu)}]
    if {$above > 2 * $top_tolerance_um * $dbu} {
        lappend misplaced "$name top edge at [um [$box yMax]] um"
    }
    if {$lowest_top eq "" || [$box yMax] < $lowest_top} {
        set lowest_top [$box yMax]
    }
    if {$highest_bottom eq "" || [$box yMin] > $highest_bottom} {
        set highest_bottom [$box yMin]
    }
}
if {[llength $macros] && $highest_bottom >= $lowest_top} {
    lappend misplaced "the macros share no row"
}
set capture_east ""
set symbols_west ""
foreach inst $macros {
    set box [$inst getBBox]
    if {[string match u_capture.* [$inst getName]]} {
        if {$capture_east eq "" || [$box xMax] > $capture_east} {
            set capture_east [$box xMax]
        }
    } elseif {[string match u_symbols.* [$inst getName]]} {
        if {$symbols_west eq "" || [$box xMin] < $symbols_west} {
            set symbols_west [$box xMin]
        }
    } else {
        lappend misplaced "[$inst getName] belongs to no memory group"
    }
}
if {$capture_east eq "" || $symbols_west eq "" || $capture_east >= $symbols_west} {
    lappend misplaced "capture banks are not all west of the symbol memories"
}
verdict "macro row" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [some $misplaced] \
        : "one south row, $south_band_um um or more above the core edge, top edges $top_offset_um +/- $top_tolerance_um um above the $top_grid_um um grid, capture banks west"}]

# PIN SIDES
set width [expr {$die_right - $die_left}]
set lane_rules {}
foreach lane {0 1 2 3} {
    lappend lane_rules [list "lane${lane}_*" N [expr {$lane / 4.0}] [expr {($lane + 1) / 4.0}]]
}
set pin_rules [concat $lane_rules {
    {core_clk N 0.4 0.6}
    {result_* S 0.0 1.0}
    {trigger S 0.0 1.0}
    {core_rst_n W 0.0 1.0}
    {ring_* W 0.0 1.0}
    {test_mode W 0.0 1.0}
    {scan_* W 0.0 1.0}
}]

proc side_of {box} {
    global die_left die_right die_bottom die_top dbu
    set reach $dbu
    if {[$box yMax] >= $die_top - $reach} { return N }
    if {[$box yMin] <= $die_bottom + $reach} { return S }
    if {[$box xMin] <= $die_left + $reach} { return W }
    if {[$box xMax] >= $die_right - $reach} { return E }
    return inside
}

set wrong_side {}
set unruled {}
set high_pins {}
set pin_count 0
set layer_levels {}
foreach layer [$tech getLayers] {
    dict set layer_levels [$layer getName] [$layer getRoutingLevel]
}
set lowest_level [dict get $layer_levels [lindex $routing_layers 0]]
set highest_level [dict get $layer_levels [lindex $routing_layers 1]]
set result_xs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach candidate $pin_rules {
        if {[string match [lindex $candidate 0] $name]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq ""} {
        lappend unruled $name
        continue
    }
    lassign $rule pattern side from to
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        lappend wrong_side "$name unplaced"
        continue
    }
    incr pin_count
    foreach box $boxes {
        set level [$box getTechLayer] 
        set level [expr {$level eq "NULL" ? 0 : [$level getRoutingLevel]}]
        if {$level < $lowest_level || $level > $highest_level} {
            lappend high_pins "$name on [[$box getTechLayer] getName]"
        }
        set found [side_of $box]
        set centre [expr {double([$box xMin] + [$box xMax]) / 2 - $die_left}]
        if {$found ne $side} {
            lappend wrong_side "$name $found, not $side"
        } elseif {$centre < $from * $width || $centre > $to * $width} {
            lappend wrong_side "$name at x [um $centre], outside [expr {$from * 100}]..[expr {$to * 100}]% of the edge"
        }
        if {[string match result_* $name] || $name eq "trigger"} {
            lappend result_xs [expr {round($centre) + $die_left}]
        }
    }
}
verdict "pin sides" [expr {![llength $wrong_side] && ![llength $unruled] && $pin_count}] \
    [expr {[llength $wrong_side] || [llength $unruled] ? "[some $wrong_side] [expr {[llength $unruled] ? "no rule for [some $unruled]" : ""}]" \
        : "$pin_count signal pins on their interface's edge"}]

set astray {}
foreach x $result_xs {
    if {$capture_east eq "" || $symbols_west eq "" || $x <= $capture_east || $x >= $symbols_west} {
        lappend astray [um $x]
    }
}
verdict "result pins" [expr {[llength $result_xs] && ![llength $astray]}] \
    [expr {[llength $astray] || ![llength $result_xs] ? "[llength $astray] of [llength $result_xs] result-stream pins outside the gap of the macro row: x [some $astray]" \
        : "[llength $result_xs] result-stream pins in the gap of the macro row"}]

# ROUTING LAYERS
set signal_layers [setting signal_layers]
set clock_layers [setting clock_layers]
set layer_faults {}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    if {![regexp {^(\w+)-(\w+)$} $value -> low high] || ![dict exists $layer_levels $low] || ![dict exists $layer_levels $high]} {
        lappend layer_faults "$name is $value"
    } elseif {[dict get $layer_levels $low] < $lowest_level || [dict get $layer_levels $high] > $highest_level \
            || ($name eq "signal_layers" && [list $low $high] ne $routing_layers)} {
        lappend layer_faults "$name is $value"
    }
}
set layer_faults [concat $layer_faults $high_pins]
verdict "routing layers" [expr {![llength $layer_faults]}] \
    [expr {[llength $layer_faults] ? "not [join $routing_layers -]: [some $layer_faults]" \
        : "signals on $signal_layers, clocks on $clock_layers, every pin among them"}]

# FLOW SETTINGS
set drifted {}
foreach {name target} [list floorplan_utilization $utilization_target die_aspect $aspect_target macro_orient $macro_orient \
        macro_band $south_band_um macro_pitch_y $top_grid_um macro_top_offset $top_offset_um scan_chains $scan_chains] {
    set value [setting $name]
    if {!([string is double -strict $value] && [string is double -strict $target] ? $value == $target : $value eq $target)} {
        lappend drifted "$name $value, not $target"
    }
}
set value [setting scan_chain_limit]
if {![string is integer -strict $value] || $value > $core_chain_flops} {
    lappend drifted "scan_chain_limit $value, over $core_chain_flops"
}
verdict "flow settings" [expr {![llength $drifted]}] \
    [expr {[llength $drifted] ? [some $drifted] : "utilization, outline, macro row and scan settings are the plan's"}]

# SCAN CHAINS
proc is_repeater {master} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)\S*_[0-9]+$} [$master getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [list cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port $bterm]
    }
    return {}
}

# The root of a clock or enable net: a port, or the first cell that is neither repeater nor clock gate.
proc root_of {net} {
    global roots
    set key [$net getName]
    if {[info exists roots($key)]} {
        return $roots($key)
    }
    set root "undriven [$net getName]"
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
        set root [$driver getName]
    } elseif {$kind eq "cell"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set input ""
        if {[is_repeater $master]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    set input $iterm
                }
            }
        } elseif {[pin_of $inst GCLK] ne ""} {
            set input [pin_of $inst CLK]
        }
        if {$input ne "" && [$input getNet] ne "NULL"} {
            set root [root_of [$input getNet]]
        } else {
            set root [$inst getName]
        }
    }
    set roots($key) $root
    return $root
}

# SPARE MAP
# After a metal-only ECO a used spare flop stands on the chain in place of the flop it replaced, and
# the replaced flop keeps its inputs, the scan input among them, with its outputs open.
set used_spares [dict create]
set left_cells [dict create]
set spare_map ""
if {[info exists ::env(FLOORPLAN_SPARE_MAP)] && $::env(FLOORPLAN_SPARE_MAP) ne ""} {
    set spare_map $::env(FLOORPLAN_SPARE_MAP)
    source [file join [file dirname [info script]] spare_map.tcl]
    if {[catch {read_spare_map $spare_map} map]} {
        refuse $map
    }
    set used_spares [dict get $map used]
    set left_cells [dict get $map left]
}

# The name a flop had in the netlist: a used spare goes by the cell whose function it took.
proc netlist_name {inst} {
    global used_spares
    set name [$inst getName]
    if {[dict exists $used_spares $name] && [lindex [dict get $used_spares $name] 1] ne "new"} {
        return [lindex [dict get $used_spares $name] 1]
    }
    return $name
}

# Scan-data sinks of a net, looking through repeaters.
proc scan_sinks {net {depth 0}} {
    set found {}
    if {$depth > 20} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[$mterm getName] eq "SCD"} {
            if {[dict exists $::left_cells [$inst getName]]} continue
            lappend found [list flop $inst]
        } elseif {[is_repeater [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    set found [concat $found [scan_sinks [$output getNet] [expr {$depth + 1}]]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

# A spare flop stays off the chains while it is tied off: every input on the low tie net of its own
# cluster, driven by the LO pin of that cluster's tie cell.
proc tied_spare {inst} {
    if {![regexp {^spare_c(\d+)_flop_\d+$} [$inst getName] -> cluster]} {
        return 0
    }
    foreach pin {CLK D SCD SCE RESET_B} {
        set iterm [pin_of $inst $pin]
        if {$iterm eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_c${cluster}_lo"} {
            return 0
        }
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind ne "cell" || [[$driver getMTerm] getName] ne "LO"
            || ![regexp "^spare_c${cluster}_tie_\\d+\$" [[$driver getInst] getName]]} {
            return 0
        }
    }
    return 1
}

set flops {}
set plain_flops {}
set spare_flops {}
set left_flops {}
set map_faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [pin_of $inst GCLK] ne ""} continue
    set name [$inst getName]
    if {$spare_map ne ""} {
        if {[dict exists $left_cells $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend map_faults "left flop $name drives [[$iterm getNet] getName]"
                }
            }
            lappend left_flops $name
            continue
        }
        if {[regexp {^spare_c\d+_flop_\d+$} $name] && [dict exists $used_spares $name] == [tied_spare $inst]} {
            lappend map_faults [expr {[dict exists $used_spares $name] ? "used spare flop $name is tied off" : "spare flop $name is hooked up and not in the map"}]
        }
    }
    if {[tied_spare $inst]} {
        lappend spare_flops [$inst getName]
    } elseif {[pin_of $inst SCD] ne ""} {
        lappend flops $inst
    } else {
        lappend plain_flops [$inst getName]
    }
}

set chain_faults {}
set on_chain {}
set chain_index {}
set lengths {}
set domains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] missing"
        continue
    }
    set net [$start getNet]
    set length 0
    set chain_roots {}
    set last ""
    set ended ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            lappend chain_faults "chain $index: [llength $sinks] scan sinks after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            set ended [$object getName]
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            lappend chain_faults "chain $index: [$object getName] is on a chain twice"
            break
        }
        dict set on_chain [$object getName] $index
        dict set chain_index [$object getName] $length
        incr length
        set last $object
        set clock [pin_of $object CLK]
        dict set chain_roots [expr {$clock ne "" && [$clock getNet] ne "NULL" ? [root_of [$clock getNet]] : "unclocked"}] 1
        set output [pin_of $object Q]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            lappend chain_faults "chain $index: [$object getName] has no Q net"
            break
        }
        set net [$output getNet]
    }
    if {$ended ne "" && $ended ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at $ended"
    }
    if {$ended eq ""} continue
    lappend lengths $length
    if {[dict size $chain_roots] != 1} {
        lappend chain_faults "chain $index spans [join [dict keys $chain_roots] {, }]"
    }
    set root [lindex [dict keys $chain_roots] 0]
    dict lappend domains $root $length
    if {$root eq "core_clk" && $length > $core_chain_flops} {
        lappend chain_faults "chain $index holds $length core flops"
    }
    if {$last ne "" && [regexp {_sync\.stage\[0\]|release_stage\[0\]} [string map {\\ {}} [netlist_name $last]]]} {
        lappend chain_faults "chain $index ends on [$last getName], a synchronizer's first stage"
    }
}
set unchained {}
foreach inst $flops {
    if {![dict exists $on_chain [$inst getName]]} {
        lappend unchained [$inst getName]
    }
}
set summary {}
dict for {root counts} $domains {
    lappend summary "$root [join $counts +]"
}
verdict "scan chains" [expr {![llength $chain_faults] && [llength $lengths] == $scan_chains}] \
    [expr {[llength $chain_faults] ? [some $chain_faults] : "$scan_chains chains, one clock each: [join $summary {; }]"}]
verdict "full scan" [expr {![llength $plain_flops] && ![llength $unchained] && [llength $flops]}] \
    [expr {[llength $plain_flops] || [llength $unchained] ? "[llength $plain_flops] flops without scan ([some $plain_flops 3]), [llength $unchained] scan flops on no chain ([some $unchained 3])" \
        : "all [llength $flops] flops are on the chains, and [llength $spare_flops] tied-off spare flops off them"}]
if {$spare_map ne ""} {
    dict for {name entry} $used_spares {
        if {[string match *__sdf* [lindex $entry 0]] && [$block findInst $name] eq "NULL"} {
            lappend map_faults "used spare flop $name is not in the layout"
        }
    }
    dict for {name master} $left_cells {
        if {[string match *__sdf* $master] && [lsearch -exact $left_flops $name] < 0} {
            lappend map_faults "left flop $name is not a flop of the layout"
        }
    }
    set used_flops [lmap {name entry} $used_spares { expr {[string match *__sdf* [lindex $entry 0]] ? $name : [continue]} }]

    # A new flop joins a chain by metal alone, and must be found on one like every scan flop.
    set new_flops {}
    foreach name $used_flops {
        if {[lindex [dict get $used_spares $name] 1] ne "new"} continue
        if {[dict exists $on_chain $name]} {
            lappend new_flops "$name on chain [dict get $on_chain $name] at index [dict get $chain_index $name]"
        } else {
            lappend map_faults "new flop $name is on no chain"
        }
    }
    verdict "spare map" [expr {![llength $map_faults]}] \
        [expr {[llength $map_faults] ? [some $map_faults] : "[llength $used_flops] used spare flops hooked up ([some $used_flops 3]), [llength $left_flops] left flops with open outputs ([some $left_flops 3]), [llength $new_flops] new flops[expr {[llength $new_flops] ? " ([some $new_flops 3])" : ""}]"}]
}

set loose {}
foreach inst $flops {
    set enable [pin_of $inst SCE]
    if {$enable eq "" || [$enable getNet] eq "NULL" || [root_of [$enable getNet]] ne "scan_en"} {
        lappend loose [$inst getName]
    }
}
verdict "scan enable" [expr {![llength $loose] && [llength $flops]}] \
    [expr {[llength $loose] ? "[llength $loose] scan flops not driven from scan_en: [some $loose 3]" : "every scan flop's SCE comes from scan_en"}]

puts "floorplan: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
