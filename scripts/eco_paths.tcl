set check_name "eco paths"
source [file join [file dirname [info script]] timing_session.tcl]

# CHANGED NETS
# The nets that the metal-only ECO connected anew, as its stage listed them.
if {![info exists ::env(ECO_CHANGED)] || ![file readable $::env(ECO_CHANGED)]} {
  stop "no list of changed nets"
}
set channel [open $::env(ECO_CHANGED)]
set names [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel
if {![llength $names]} {
  stop "the list of changed nets $::env(ECO_CHANGED) is empty"
}

# WORST PATHS THROUGH THEM
# The slow corner is judged for setup and the fast one for hold, as in the sign-off. A tie net or an
# open output carries no timed path.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set aim [expr {$corner eq "slow" ? $::env(ECO_SETUP_AIM_NS) : $::env(ECO_HOLD_AIM_NS)}]
set timed 0
set short {}
foreach name $names {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    stop "no net $name in $timing_db"
  }
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    stop "the timer finds no net $name"
  }
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} {
    puts "eco path: $timing_mode $check $name untimed, no pin"
    continue
  }
  set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    puts "eco path: $timing_mode $check $name untimed"
    continue
  }
  set path [lindex $paths 0]
  incr timed
  if {[get_property $path slack] < $aim} {
    lappend short $name
  }
  puts [format "eco path: %s %s %s slack %.3f from %s to %s" $timing_mode $check $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {!$timed} {
  stop "no timed path through the [llength $names] changed nets"
}
if {[llength $short]} {
  puts "FAIL eco paths: $timing_mode $check, [llength $short] changed nets under the $aim ns aim, the first [lindex $short 0]"
  exit 1
}
puts "PASS eco paths: $timing_mode $check, $timed of [llength $names] changed nets timed, every one at $aim ns or more"
