proc stop {message} {
  puts "BAND TIMING FAIL: $message"
  exit 1
}

# INPUTS
foreach name {LEVEL ODB SDC_FUNC BAND_TIMING_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SDC_FUNC)] {
  if {![file readable $path]} {
    stop "missing input '$path'"
  }
}
set dir $::env(BAND_TIMING_DIR)
file mkdir $dir

# DESIGN AND CONSTRAINTS
# Libraries for both corners and the band's settings come from the level's
# setup, as in the flow's stages.
source flow/$::env(LEVEL)/setup.tcl
if {![info exists top_band]} {
  stop "flow/$::env(LEVEL)/setup.tcl sets no top_band"
}
read_db $::env(ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  stop "$::env(ODB) holds no routed wires"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/common/settings.tcl
set_propagated_clock [all_clocks]
# With both corners loaded OpenSTA times a forwarded clock with the other
# corner's latency, so the transmit lanes are left to the clock reports, as
# in the final stage.
set_false_path -to [get_ports -quiet tx_data*]
# Constraints of a self-test case
if {[info exists ::env(BAND_TIMING_EXTRA)] && $::env(BAND_TIMING_EXTRA) ne ""} {
  if {![file readable $::env(BAND_TIMING_EXTRA)]} {
    stop "missing input '$::env(BAND_TIMING_EXTRA)'"
  }
  source $::env(BAND_TIMING_EXTRA)
}

# BAND FILLED
set fill [fill_top_band $top_band_layer {*}$top_band $top_band_partition_y]
if {[llength [$fill getWires]] == 0} {
  stop "no free track in the band"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $dir/band.spef
clear_top_band $fill
foreach corner {slow fast} {
  read_spef -corner $corner $dir/band.spef
}

# A driver without parasitics is a fault, unless its output is left open.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "parasitic annotation report not understood"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  stop "$unannotated drivers have no parasitics"
}

# SLACK BY CORNER
set failed {}
puts [format "%-6s %-6s %10s" corner check "WNS (ps)"]
foreach {corner name} {slow SS fast FF} {
  foreach {check side} {setup max hold min} {
    set seconds [sta::worst_slack_scene [sta::find_scene $corner] $side]
    if {![string is double -strict $seconds]} {
      stop "$name $check: worst slack '$seconds' not understood"
    }
    # No timed path at all reads as an unbounded slack.
    if {abs($seconds) > 1e-6} {
      stop "$name $check: no timed path"
    }
    set slack [format %.1f [expr {$seconds * 1e12}]]
    puts [format "%-6s %-6s %10s" $name $check $slack]
    if {$slack < 0} {
      lappend failed "$name $check $slack ps"
    }
  }
}
report_checks -path_delay max -corner slow -format end -group_path_count 20 > $dir/setup_ss.txt
report_checks -path_delay min -corner fast -format end -group_path_count 20 > $dir/hold_ff.txt

if {[llength $failed]} {
  puts "BAND TIMING FAIL: [join $failed {, }]"
  exit 1
}
puts "BAND TIMING PASS"
