# SDC NAMES
# Every object that the SDC names must exist.
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    error "SDC: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# A forwarded clock's output pin is the reference of its data, and has no
# constraint of its own. Scan outputs have none to meet until the chains are
# stitched.
set clock_outputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_outputs [get_full_name $source]
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  set excused [expr {[string match scan_out* $line] || $line in [concat $unknown_enables $clock_outputs]}]
  foreach pattern $asynchronous_block_pins {
    set excused [expr {$excused || [string match $pattern $line]}]
  }
  if {$line ne "" && ![string match "Warning: There *" $line] && !$excused} {
    error "check_setup: $line"
  }
}

# MACROS
# Each macro stays fixed where the floorplan put it, inside the core.
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not fixed inside the core"
  }
}

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS
