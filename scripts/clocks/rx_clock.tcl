set report "RX CLOCK"
source [file join [file dirname [info script]] load.tcl]

set insertion_limit [setting RX_INSERTION_LIMIT 250]
set lane_skew_limit [setting RX_LANE_SKEW_LIMIT 15]
set port_skew_limit [setting RX_PORT_SKEW_LIMIT 40]
set lanes [setting LANES 10]
set lane_bits [setting LANE_BITS 16]

# Clock pin of the one register that a data input reaches.
proc capture_clock_pin {port} {
  set registers {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    lappend registers [get_cells -of_objects $endpoint]
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] != 1} {
    fail "$port reaches [llength $registers] registers, not one capture flop"
  }
  foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  fail "capture flop [get_full_name $registers] of $port has no clock pin"
}

puts "rx_clk insertion and skew at the capture flops, $corner corner, late arrivals in ps"
set widths {-8 6 6 8 8 8 6 6}
row $widths {port lane flops min max skew limit result}
set failed 0
foreach port [setting PORTS "0 1 2 3"] {
  port_clock rx_clk$port
  set all {}

  # LANES
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set values {}
    for {set bit 0} {$bit < $lane_bits} {incr bit} {
      set pin [capture_clock_pin "rx_data$port\[[expr {$lane * $lane_bits + $bit}]\]"]
      lappend values [clock_arrival $pin max]
    }
    lappend all {*}$values
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set over [expr {$skew > $lane_skew_limit}]
    incr failed $over
    row $widths [list rx_clk$port $lane [llength $values] [ps $low] [ps $high] [ps $skew] \
      $lane_skew_limit [expr {$over ? "over" : "ok"}]]
  }

  # PORT
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  set over [expr {$skew > $port_skew_limit}]
  incr failed $over
  row $widths [list rx_clk$port all [llength $all] [ps $low] [ps $high] [ps $skew] \
    $port_skew_limit [expr {$over ? "over" : "ok"}]]
  set over [expr {$high > $insertion_limit}]
  incr failed $over
  row $widths [list rx_clk$port insert "" "" [ps $high] "" $insertion_limit [expr {$over ? "over" : "ok"}]]
}

if {$failed} {
  fail "$failed figures over their limits"
}
puts "$report PASS ($corner)"
