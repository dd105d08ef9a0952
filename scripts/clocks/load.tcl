proc fail {message} {
  set corner [expr {[info exists ::corner] ? " ($::corner)" : ""}]
  puts "$::report FAIL$corner: $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing input '$path'"
  }
  return $path
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc row {widths values} {
  set line ""
  foreach width $widths value $values {
    append line [format "%${width}s " $value]
  }
  puts [string trimright $line]
}

proc ps {value} {
  return [format %.1f $value]
}

# Clock defined on a top-level input port.
proc port_clock {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {$source eq $pin} {
        return $clock
      }
    }
  }
  fail "no clock is defined on port $port"
}

# Rising-edge arrival of the clock at a register pin, late or early.
proc clock_arrival {pin {side max}} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || abs($value) > 1e20} {
    fail "no clock arrives at [get_full_name $pin]"
  }
  return $value
}

proc partition_of {name} {
  foreach instance $::instances {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

set corner [setting CORNER]
set mode [setting MODE func]
set top [setting TOP]
set instances [setting INSTANCES]
if {$corner ni {ss ff}} {
  fail "CORNER must be ss or ff"
}

# LIBRARIES
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
  set kit_corner [string toupper $corner]
  lappend libraries {*}[lsort [glob -nocomplain \
    $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib]]
}
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] of the 15 cell libraries for $corner in $lib_dir"
}

# The SRAM views are typical only and serve both corners.
lappend libraries {*}[glob -nocomplain $lib_dir/fakeregfile_*.lib]
foreach library $libraries {
  read_liberty $library
}

# NETLISTS AND PARASITICS
# The partition's parasitics are read once for every copy.
foreach netlist [setting NETLISTS] {
  read_verilog [need_file $netlist]
}
# Taps, fillers and decaps have no timing view and become black boxes. Any
# other cell without one is a fault.
sta::redirect_string_begin
set linked [link_design $top]
set link_messages [sta::redirect_string_end]
if {!$linked} {
  fail "could not link $top"
}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    fail "no timing view of $module"
  }
}
read_spef [need_file [setting SPEF]]
set partition_spef [setting PARTITION_SPEF]
need_file $partition_spef
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no partition instance $instance in $top"
  }
  read_spef -path $instance $partition_spef
}

# A driver without parasitics is a fault, unless its output is left open
# (the tree's dummy loads).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "parasitic annotation report not understood"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found*" $name] || $name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated drivers have no parasitics; check the SPEF files against the netlists"
}

# CONSTRAINTS
# The SDC is read as after the clock tree, so that port budgets take the
# propagated clock arrival.
set ::clock_tree_built 1
read_sdc [need_file [setting SDC]]
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose enable is tied high, so
# the forwarded clock behind one would have no latency (every lane read 520 to
# 620 ps off its clock at the top, run final_gamboge_idx_1). As in the flow,
# such an enable is taken as unknown.
set tied_enables 0
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -quiet [get_full_name $cell]/ENA]
  if {$enable eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $enable] -filter "direction == output"] {
    if {[string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set_logic_dc $enable
      incr tied_enables
    }
  }
}
puts "clock gates with a tied enable taken as unknown: $tied_enables"
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source [need_file $::env(EXTRA_TCL)]
}
