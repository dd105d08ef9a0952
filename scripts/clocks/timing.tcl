set report "FLAT TIMING"
source [file join [file dirname [info script]] load.tcl]
if {[info exists ::env(PARTITION_EXCEPTIONS)] && $::env(PARTITION_EXCEPTIONS) ne ""} {
  source [need_file $::env(PARTITION_EXCEPTIONS)]
}

set shown [setting SHOW_PATHS 10]

puts "flat timing of $top and its partitions, $mode mode, $corner corner, in ps"
set widths {-6 9 10 10}
row $widths {check worst total failing}
set failed 0
set worst_paths {}
# The counts come first, because a later search frees the path objects.
foreach side {max min} check {setup hold} {
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $shown -endpoint_path_count 1] {
    set slack [get_property $path slack]
    lappend slacks $slack
    if {$slack < 0} {
      lappend worst_paths [list $slack $check \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$slacks eq ""} {
    fail "no constrained $check path"
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  incr failed [expr {$count > 0 || $worst < 0}]
  row $widths [list $check [ps $worst] [ps $total] $count]
}

# FAILING PATHS
if {$worst_paths ne ""} {
  puts "\nworst failing paths"
  foreach path [lrange [lsort -real -index 0 $worst_paths] 0 [expr {$shown - 1}]] {
    lassign $path slack check from to
    puts [format "%9s %-6s %s -> %s" [ps $slack] $check $from $to]
  }
}

if {$failed} {
  fail "setup or hold missed in $mode mode"
}
puts "$report PASS ($mode, $corner)"
