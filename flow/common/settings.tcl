set_dont_use $::env(DONT_USE_CELLS)

# PARASITIC ESTIMATES
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# GATED CLOCKS
# OpenSTA passes no rising edge through an ICG whose enable is tied high,
# which leaves the forwarded clock without latency and the flops behind such
# a gate untimed. The flow's own runs take that enable as unknown, which
# leaves it an endpoint without arrival that the checks pass over.
set unknown_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm ENA] getNet]
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set_logic_dc [get_pins [$inst getName]/ENA]
      lappend unknown_enables [$inst getName]/ENA
    }
  }
}

# REPAIR MARGINS
# A level can ask repair_design for slew headroom (in percent) where its
# long nets come out slower extracted than estimated.
set repair_slew_margin 0
if {[info exists ::env(REPAIR_SLEW_MARGIN)] && $::env(REPAIR_SLEW_MARGIN) ne ""} {
  set repair_slew_margin $::env(REPAIR_SLEW_MARGIN)
}
set repair_design_args [list -slew_margin $repair_slew_margin]

# It can also bound the wire of every net that repair_design buffers (um).
if {[info exists ::env(MAX_WIRE_LENGTH)] && $::env(MAX_WIRE_LENGTH) ne ""} {
  lappend repair_design_args -max_wire_length $::env(MAX_WIRE_LENGTH)
}

# A level may also cap the loads of every net (repair_max_fanout in its
# setup.tcl). repair_design then splits a wider net into groups of nearby
# loads, each behind a buffer of its own.
if {[info exists repair_max_fanout]} {
  set_max_fanout $repair_max_fanout [current_design]
}
