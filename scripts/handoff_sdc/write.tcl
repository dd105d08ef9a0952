proc stop {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

foreach name {LEVEL MODE CORNER ODB SDC_OUT FIGURES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc constraints/$level.$mode.sdc
foreach path [concat $::env(ODB) $sdc $spef] {
  if {![file readable $path]} {
    stop "missing input '$path'"
  }
}

# LIBRARIES OF ONE CORNER
# As in sign-off, one session per mode and corner. The SRAMs have a typical
# view only, which serves both corners.
switch $corner {
  slow {set libraries [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(PARTITION_LIB_SLOW)]}
  fast {set libraries [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(PARTITION_LIB_FAST)]}
  default {stop "CORNER must be slow or fast"}
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ODB)

# PARASITICS
# Sign-off writes a divider of | when a flat name holds a slash, and reads
# the file with that divider.
if {$spef ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# CONSTRAINTS OF THE FLOW
# Read on the built tree, so that every port budget takes the register
# nearest this corner's mean clock arrival as its reference pin.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    stop "$sdc: $line"
  }
}
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "reference pin of $clock: $pin"
}

# FIGURES AND PLAIN SDC
source scripts/handoff_sdc/figures.tcl
puts "figures: [write_figures $::env(FIGURES_OUT) [expr {$spef ne ""}]]"
write_sdc -no_timestamp $::env(SDC_OUT).part
set input [open $::env(SDC_OUT).part]
set body [read $input]
close $input
file delete $::env(SDC_OUT).part
set output [open $::env(SDC_OUT) w]
set label [dict get {slow SS fast FF} $corner]
puts $output "# $level, $mode mode, $label corner. Written by scripts/handoff_sdc/write.tcl (make handoff)"
puts $output "# from the level's database[expr {$spef eq "" ? "" : " and sign-off's $label parasitics"}]."
puts -nonewline $output $body
close $output

# A database without a delivered netlist, in the self-test
if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
  write_verilog $::env(NETLIST_OUT)
}
