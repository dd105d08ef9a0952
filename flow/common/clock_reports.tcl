# CLOCK ARRIVALS
# Register clock pins of each clock at SS and FF, in ps from the clock's own
# port. Clock gates and macros are left out.
set record [open $out/${stage}_clocks.txt w]
puts $record [format "%-10s %-6s %6s %8s %8s %8s %8s" clock corner flops min mean max skew]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins [get_full_name $pin]
    }
  }
  if {![llength $pins]} {
    continue
  }
  foreach corner {slow fast} {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $record [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $corner \
      [llength $pins] $low $mean $high [expr {$high - $low}]]
  }
}
if {[file exists flow/$level/clock_checks.tcl]} {
  source flow/$level/clock_checks.tcl
  level_clock_reports $record
}
close $record
puts [exec cat $out/${stage}_clocks.txt]
