# Usage: tclsh handoff_table.tcl SLOW_TABLE FAST_TABLE [SKEW_LIMIT]

lassign $argv slow_table fast_table skew_limit
if {$skew_limit eq ""} {
  set skew_limit 80
}

set figures [dict create]
set lanes {}
foreach path [list $slow_table $fast_table] corner {ss ff} {
  if {![file readable $path]} {
    puts "HANDOFF FAIL: missing $corner table '$path'"
    exit 1
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] != 7 || [lindex $fields 0] ne $corner} {
      puts "HANDOFF FAIL: line not understood in $path: $line"
      exit 1
    }
    lassign $fields -> port lane setup hold early late
    # Tcl takes Inf and NaN for numbers, and an unconstrained slack is huge.
    foreach value [list $setup $hold $early $late] {
      if {![string is double -strict $value] || [catch {expr {abs($value) < 1e6}} finite] || !$finite} {
        puts "HANDOFF FAIL: line not understood in $path: $line"
        exit 1
      }
    }
    if {[dict exists $figures $port $lane $corner]} {
      puts "HANDOFF FAIL: port $port lane $lane appears twice in $path"
      exit 1
    }
    dict set figures $port $lane $corner [list $setup $hold $early $late]
    lappend lanes [list $port $lane]
  }
  close $file
}
if {$lanes eq ""} {
  puts "HANDOFF FAIL: the tables hold no lane"
  exit 1
}

# Every lane of every port must be there, as handoff.tcl counts them.
set ports [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "0 1 2 3"}]
set lane_count [expr {[info exists ::env(LANES)] ? $::env(LANES) : 10}]
foreach port $ports {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {[list $port $lane] ni $lanes} {
      puts "HANDOFF FAIL: port $port lane $lane is in neither table"
      exit 1
    }
  }
}

# TABLE
puts "Receive capture slack and transmit pin skew against tx_clk by lane, in ps"
puts "The skew is the data's arrival at its pin less tx_clk's, early to late."
set format "%-5s %4s  %9s %9s %9s %9s  %17s %17s  %s"
puts [format $format port lane "setup SS" "hold SS" "setup FF" "hold FF" "tx skew SS" "tx skew FF" result]
set failed 0
foreach key [lsort -unique -dictionary $lanes] {
  lassign $key port lane
  set values {}
  set skews {}
  set over 0
  foreach corner {ss ff} {
    if {![dict exists $figures $port $lane $corner]} {
      puts "HANDOFF FAIL: port $port lane $lane has no $corner figures"
      exit 1
    }
    lassign [dict get $figures $port $lane $corner] setup hold early late
    lappend values $setup $hold
    lappend skews "$early to $late"
    set over [expr {$over || $setup < 0 || $hold < 0 || $late > $skew_limit || $early < -$skew_limit}]
  }
  incr failed $over
  puts [format $format $port $lane {*}$values {*}$skews [expr {$over ? "over" : "ok"}]]
}

if {$failed} {
  puts "HANDOFF FAIL: $failed lanes miss a capture slack or the transmit window of +/-$skew_limit ps"
  exit 1
}
puts "HANDOFF PASS: every lane at SS and FF"
