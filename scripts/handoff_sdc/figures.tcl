# Figures that move with any constraint, in ps, one a line and sorted: the
# clocks, what check_setup finds unconstrained, the worst slack of every path
# group by its clock, the arrivals at every input and cell output and the
# worst setup and hold slack at every endpoint. Recovery, removal and gating
# checks are on, as in sign-off, so that the reset and clock gate
# constraints are compared too.
proc write_figures {path parasitics} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set lines [list "parasitics [expr {$parasitics ? {yes} : {no}}]"]

  # CLOCKS
  sta::redirect_string_begin
  report_clock_properties
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\S+\s+[0-9.]} $line]} {
      lappend lines "clock [regsub -all {\s+} [string trim $line] { }]"
    }
  }
  foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
    lappend lines "clock [get_name $clock] propagated [get_property $clock is_propagated] sources $sources"
  }

  # UNCONSTRAINED
  sta::redirect_string_begin
  check_setup -verbose
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines "setup [string trim $line]"
    }
  }

  # PATH GROUPS
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $end endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      lappend lines "group $side $clock [time_figure [get_property $end slack]]"
    }
  }

  # ARRIVALS AND ENDPOINTS
  # A constraint that changes delays shows at the drivers, one that changes
  # what is required at the endpoints.
  set drivers [lmap port [all_inputs] {sta::get_port_pin $port}]
  lappend drivers {*}[get_pins -hierarchical -quiet -filter "direction == output" *]
  foreach pin $drivers {
    set figures {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend figures [time_figure [get_property $pin $property]]
    }
    lappend lines "arrival [get_full_name $pin] $figures"
  }
  foreach pin [sta::endpoints] {
    set setup [time_figure [get_property $pin slack_max]]
    set hold [time_figure [get_property $pin slack_min]]
    lappend lines "slack [get_full_name $pin] $setup $hold"
  }

  set file [open $path w]
  puts $file [join [lsort -unique $lines] "\n"]
  close $file
  return [llength $lines]
}

# A time to 1 fs, and none where there is no arrival or no check (INF).
proc time_figure {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return none
}
