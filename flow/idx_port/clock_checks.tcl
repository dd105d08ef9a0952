# Worst setup and hold margins of the transmit lanes at a corner, in ps.
proc transmit_margins {launch_flops gate clock_output corner} {
  set gate_pin [$gate getName]/CLK
  set gate_mid [expr {([clock_arrival $gate_pin $corner min] + [clock_arrival $gate_pin $corner max]) / 2}]
  set clock_early [expr {[clock_arrival $clock_output $corner min core_clk] - [clock_arrival $gate_pin $corner min]}]
  set clock_late [expr {[clock_arrival $clock_output $corner max core_clk] - [clock_arrival $gate_pin $corner max]}]
  set setup 1e9
  set hold 1e9
  for {set bit 0} {$bit < 160} {incr bit} {
    set pin [[lindex $launch_flops $bit] getName]/CLK
    set early [clock_arrival $pin $corner min]
    set late [clock_arrival $pin $corner max]
    set skew [expr {($early + $late) / 2 - $gate_mid}]
    set data_late [expr {[data_arrival "tx_data\[$bit\]" $corner max] - $late + $skew}]
    set data_early [expr {[data_arrival "tx_data\[$bit\]" $corner min] - $early + $skew}]
    set setup [expr {min($setup, 80 - 30 + $clock_early - $data_late)}]
    set hold [expr {min($hold, $data_early - $clock_late + 80 - 10)}]
  }
  return [list $setup $hold]
}

# Capture and launch rows, for the stage reports.
proc level_clock_reports {record} {
  set block [ord::get_db_block]
  set launch_flops {}
  set capture_flops {}
  for {set bit 0} {$bit < 160} {incr bit} {
    lappend launch_flops [phy_flop "tx_data\[$bit\]"]
    lappend capture_flops [phy_flop "rx_data\[$bit\]"]
  }
  foreach corner {slow fast} {
    set lane_skew 0
    set arrivals {}
    for {set lane 0} {$lane < 10} {incr lane} {
      set lane_arrivals {}
      foreach flop [lrange $capture_flops [expr {16 * $lane}] [expr {16 * $lane + 15}]] {
        lappend lane_arrivals [clock_arrival [$flop getName]/CLK $corner]
      }
      set lane_skew [expr {max($lane_skew, [tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::min {*}$lane_arrivals])}]
      set arrivals [concat $arrivals $lane_arrivals]
    }
    puts $record [format "rx_clk capture row, %s: %.1f to %.1f ps, skew %.1f ps across the port and %.1f within a lane" \
      $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $lane_skew]
  }
  set gate [$block findInst u_tx_clock_gate]
  set clock_output [[[lindex [[[$block findBTerm tx_clk] getNet] getITerms] 0] getInst] getName]/Y
  foreach corner {slow fast} {
    puts $record [format "tx_data against tx_clk, %s: setup margin %.1f ps, hold margin %.1f ps" $corner \
      {*}[transmit_margins $launch_flops $gate $clock_output $corner]]
  }
}
