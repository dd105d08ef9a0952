set report "CORE CLOCK"
source [file join [file dirname [info script]] load.tcl]

set skew_limit [setting CORE_SKEW_LIMIT 100]
set partition_skew_limit [setting CORE_PARTITION_SKEW_LIMIT 80]
set insertion_limit [setting CORE_INSERTION_LIMIT 600]

# REGISTER CLOCK PINS
# Only the kit's flops count. Clock gates are not sinks of the tree, and the
# SRAM clock pins are tapped early on purpose.
set clock [port_clock core_clk]
set latencies [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || ![string match *_ASAP7_75t_* $cell]} {
    continue
  }
  set name [get_full_name $pin]
  dict lappend latencies [partition_of $name] [clock_arrival $pin max]
  dict lappend latencies all [clock_arrival $pin max]
}

# TABLE
puts "core_clk latency at the register clock pins, $corner corner, late arrivals in ps"
set widths {-10 9 8 8 8 6 6}
row $widths {group registers min max skew limit result}
set failed 0
foreach group [concat $instances top all] {
  if {![dict exists $latencies $group]} {
    if {$group eq "top"} {
      continue
    }
    fail "no core_clk registers in $group"
  }
  set values [dict get $latencies $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]
  set limit [expr {$group eq "all" ? $skew_limit : ($group eq "top" ? "" : $partition_skew_limit)}]
  set result ""
  if {$limit ne ""} {
    set result [expr {$skew <= $limit ? "ok" : "over"}]
    incr failed [expr {$skew > $limit}]
  }
  row $widths [list $group [llength $values] [ps $low] [ps $high] [ps $skew] $limit $result]
}
set insertion [tcl::mathfunc::max {*}[dict get $latencies all]]
set result [expr {$insertion <= $insertion_limit ? "ok" : "over"}]
incr failed [expr {$insertion > $insertion_limit}]
row $widths [list insertion "" "" [ps $insertion] "" $insertion_limit $result]

if {$failed} {
  fail "$failed figures over their limits"
}
puts "$report PASS ($corner)"
