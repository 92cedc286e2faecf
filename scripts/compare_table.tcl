lassign $argv folder
set corners [lrange $argv 1 end]

proc fail {message} {
  puts "FAIL model comparison: $message"
  exit 1
}

proc read_figures {path} {
  if {![file readable $path]} {
    fail "no figures at $path"
  }
  set file [open $path]
  set figures [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 4} {
      fail "unreadable line in $path: $line"
    }
    lassign $line kind name bound value
    dict set figures [list $kind $name $bound] $value
  }
  close $file
  return $figures
}

# PORT GROUPS
set groups {
  {lane inputs}          input  {^lane\d_(data|ctrl|valid)}
  {result_ready, trigger} input {^(result_ready|trigger)$}
  {ring inputs}          input  {^ring_in_}
  {scan inputs}          input  {^scan_in}
  {reset pins}           input  {_rst_n$}
  {result outputs}       output {^result_(data|valid|last)}
  {ring outputs}         output {^ring_out_}
  {scan outputs}         output {^scan_out}
}

foreach corner $corners {
  set block [read_figures $folder/block_$corner.txt]
  set model [read_figures $folder/model_$corner.txt]
  if {[lsort [dict keys $block]] ne [lsort [dict keys $model]]} {
    fail "$corner: the block and the model give different figures"
  }
  puts "\n$corner\n"
  puts [format "%-24s %-5s %-22s %9s %9s %9s %9s" group check "worst port" block model diff "widest"]
  foreach {group kind pattern} $groups {
    foreach bound {max min} {
      set worst ""
      set widest ""
      dict for {key value} $block {
        lassign $key figure_kind name figure_bound
        if {$figure_kind ne $kind || $figure_bound ne $bound || ![regexp $pattern $name]} continue
        set other [dict get $model $key]
        if {$value eq "none" || $other eq "none"} {
          if {$value ne $other} {
            fail "$corner: $name $bound is timed in one view only"
          }
          continue
        }
        if {$worst eq "" || $value < [lindex $worst 1]} {
          set worst [list $name $value $other]
        }
        set difference [expr {$other - $value}]
        if {$widest eq "" || abs($difference) > abs($widest)} {
          set widest $difference
        }
      }
      if {$worst eq ""} continue
      lassign $worst name value other
      puts [format "%-24s %-5s %-22s %9.3f %9.3f %+9.3f %+9.3f" $group [expr {$bound eq "max" ? "setup" : "hold"}] \
        $name $value $other [expr {$other - $value}] $widest]
    }
  }
  foreach kind {clock nominal} {
    dict for {key value} $block {
      lassign $key figure_kind name bound
      if {$figure_kind ne $kind} continue
      set other [dict get $model $key]
      puts [format "%-24s %-5s %-22s %9.3f %9.3f %+9.3f" "latency, $kind" $bound $name $value $other [expr {$other - $value}]]
    }
  }
}
