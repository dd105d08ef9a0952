set report "HANDOFF"
source [file join [file dirname [info script]] load.tcl]

set skew_limit [setting TX_SKEW_LIMIT 80]
set lanes [setting LANES 10]
set lane_bits [setting LANE_BITS 16]
set output [setting HANDOFF_TABLE]

proc worst_slack {ports side} {
  set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq ""} {
    fail "no $side path from [get_full_name [lindex $ports 0]]"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc port_arrival {port side edge} {
  set value [get_property [sta::get_port_pin [get_ports $port]] arrival_${side}_$edge]
  if {$value eq "" || abs($value) > 1e20} {
    fail "no arrival at $port"
  }
  return $value
}

# Capture slack is the worst over the lane's bits. Transmit skew is each
# bit's arrival at its pin less the forwarded clock's rising edge at its pin,
# late against late and early against early.
puts "hand-off by lane, $corner corner, in ps"
set widths {-6 5 8 8 8 8 6}
row $widths {port lane setup hold early late result}
set failed 0
set file [open $output w]
foreach port [setting PORTS "0 1 2 3"] {
  port_clock rx_clk$port
  set clock_late [port_arrival tx_clk$port max rise]
  set clock_early [port_arrival tx_clk$port min rise]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set receive {}
    set late {}
    set early {}
    for {set bit 0} {$bit < $lane_bits} {incr bit} {
      set index [expr {$lane * $lane_bits + $bit}]
      lappend receive [get_ports "rx_data$port\[$index\]"]
      foreach edge {rise fall} {
        lappend late [expr {[port_arrival "tx_data$port\[$index\]" max $edge] - $clock_late}]
        lappend early [expr {[port_arrival "tx_data$port\[$index\]" min $edge] - $clock_early}]
      }
    }
    set setup [worst_slack $receive max]
    set hold [worst_slack $receive min]
    set late [tcl::mathfunc::max {*}$late]
    set early [tcl::mathfunc::min {*}$early]
    set over [expr {$setup < 0 || $hold < 0 || $late > $skew_limit || $early < -$skew_limit}]
    incr failed $over
    row $widths [list $port $lane [ps $setup] [ps $hold] [ps $early] [ps $late] [expr {$over ? "over" : "ok"}]]
    puts $file [join [list $corner $port $lane [ps $setup] [ps $hold] [ps $early] [ps $late]] "\t"]
  }
}
close $file

if {$failed} {
  fail "$failed lanes miss a capture slack or the transmit window of +/-$skew_limit ps"
}
puts "$report PASS ($corner)"
