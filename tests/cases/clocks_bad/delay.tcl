# Delay cells are put into the linked netlist. Their nets have no parasitics,
# which the reports accept here because the annotation is checked before.

set delay_count 0

# A chain of cells from net to a new net, returned by name.
proc delay_chain {net cell count} {
  set scope [file dirname [get_full_name $net]]
  set prefix [expr {$scope eq "." ? "" : "$scope/"}]
  set previous [get_full_name $net]
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}fault_delay$::delay_count
    incr ::delay_count
    make_instance $name $cell
    make_net ${name}_out
    connect_pin $previous $name/A
    connect_pin ${name}_out $name/Y
    set previous ${name}_out
  }
  return $previous
}

# The given load pins, all on one net, move behind a chain of cells.
proc delay_pins {pins cell count} {
  set net [get_nets -of_objects [lindex $pins 0]]
  foreach pin $pins {
    disconnect_pin [get_full_name $net] $pin
  }
  set delayed [delay_chain $net $cell $count]
  foreach pin $pins {
    connect_pin $delayed $pin
  }
}

# Every leaf load of a net moves behind a chain of cells.
proc delay_net {name cell count} {
  set net [get_nets $name]
  delay_pins [get_pins -of_objects $net -filter "direction == input"] $cell $count
}

proc capture_flop_clock {port} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  set register [get_cells -of_objects [get_property $path endpoint]]
  return [get_pins -of_objects $register -filter "is_register_clock == 1"]
}
