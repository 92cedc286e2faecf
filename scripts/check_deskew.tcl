lassign $argv log_file spare depth
set low_limit $spare
set high_limit [expr {$depth - $spare}]

proc fail {message} {
  puts "FAIL deskew: $message"
  exit 1
}

if {![file readable $log_file]} {
  fail "no log at $log_file"
}
set channel [open $log_file]
set lines [split [read $channel] "\n"]
close $channel

# RECORDS
# The bench notes each buffer's records as "[T us] WHEN: lane N occupancy LOW to HIGH". Its own
# failure lines repeat the figures and are passed over. Any other line that gives a lane's
# occupancy is a format that this check does not know.
set test ""
set ended 0
set records 0
set unparsed {}
foreach line $lines {
  if {[regexp {^\[\s*[0-9.]+ us\] test (\S+), seed} $line -> name]} {
    set test [string trimright $name ,]
  }
  if {[regexp {^BENCH (PASS|FAIL: \d+ checks failed)} $line]} {
    set ended 1
  }
  if {[regexp {^\[\s*[0-9.]+ us\] (.+): lane ([0-9]+) occupancy ([0-9]+) to ([0-9]+)\s*$} $line -> when lane low high]} {
    incr records
    dict lappend lows $lane $low
    dict lappend highs $lane $high
    if {$low > $high} {
      lappend unparsed "lane $lane $when: minimum $low above maximum $high"
    }
  } elseif {[regexp {lane [0-9]+ occupancy} $line] && ![string match "BENCH FAIL*" $line]} {
    lappend unparsed $line
  }
}

if {$test ne "deskew"} {
  fail "$log_file is not a deskew run (test '$test')"
}
if {$records == 0} {
  fail "no occupancy lines in $log_file"
}
if {[llength $unparsed] > 0} {
  fail "[llength $unparsed] occupancy lines not understood, the first: [lindex $unparsed 0]"
}
if {!$ended} {
  fail "the run in $log_file did not finish"
}

# MARGINS
set figures {}
set failures {}
foreach lane {0 1 2 3} {
  if {![dict exists $lows $lane]} {
    lappend failures "no records for lane $lane"
    continue
  }
  set low [tcl::mathfunc::min {*}[dict get $lows $lane]]
  set high [tcl::mathfunc::max {*}[dict get $highs $lane]]
  lappend figures "lane $lane at $low to $high"
  if {$low < $low_limit || $high > $high_limit} {
    lappend failures "lane $lane at $low to $high"
  }
}
puts "deskew: [join $figures {, }] entries over $records records, limits $low_limit to $high_limit of $depth"
if {[llength $failures] > 0} {
  fail [join $failures {, }]
}
puts "PASS deskew"
