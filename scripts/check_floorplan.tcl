set level $::env(LEVEL)
read_db $::env(ODB)

# The self-test spoils the design first (DAMAGE names the script).
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set failed 0

proc result {name ok detail} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    set ::failed 1
  }
}

proc um {value} {
  return [expr {double($value) / $::scale}]
}

# FLOW SETTINGS
set settings {}
set file [open flow/$level/config.mk]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# UTILIZATION
# The partition is sized for 56% of synthesized cells and SRAMs over the
# core. After placement, cells, taps and SRAMs may come up to two points
# below, because ABC's buffers give way to fewer repair buffers, or up to
# fifteen above.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {[dict exists $settings CORE_UTILIZATION]} {
  set target [dict get $settings CORE_UTILIZATION]
  result utilization [expr {$target == 56 && $utilization >= $target - 2 && $utilization <= $target + 15}] \
    [format "%.1f%% placed, sized for %s%% (specification 56%%)" $utilization $target]
} else {
  result utilization 1 [format "%.1f%% placed, no target at this level" $utilization]
}

# KEEP-OUTS
# No row and no standard cell within a micron of a macro.
set intruders {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set halo [expr {$scale}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set area [$inst getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      lappend intruders "[$inst getName] on [$macro getName]"
    }
  }
}
result keep-outs [expr {![llength $intruders]}] [expr {[llength $intruders] ? [lrange $intruders 0 4] : "no row or cell within 1 um of a macro"}]

# PIN SIDES
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  return east
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set phy [regexp {^(rx|tx)_(data|clk|rst_n)} $name]
  set expected [expr {$phy ? "south" : "north"}]
  if {[side $bterm] ne $expected} {
    lappend misplaced "$name [side $bterm]"
  } elseif {$level eq "idx_port" && $phy} {
    set west [expr {[pin_x $bterm] < $die_width / 2}]
    if {$west != [string match rx_* $name]} {
      lappend misplaced "$name in the wrong half"
    }
  } elseif {$level eq "gamboge_idx" && [regexp {^(csr_|reg_)} $name] && [pin_x $bterm] > $die_width / 5} {
    lappend misplaced "$name away from the north-west end"
  }
}
result pin-sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "PHY pins south, the rest north"}]

# MACRO ORIENTATION
# Replay SRAMs face their pins (west) to the transmit logic. Reorder SRAMs
# stand in mirrored pairs, and partitions in R0.
set wrong {}
set mirrored 0
set upright 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  switch -glob $master {
    fakeregfile_64x64 {
      if {$orient ni {R0 MX}} { lappend wrong "[$inst getName] $orient" }
    }
    fakeregfile_128x64 {
      if {$orient in {MY R180}} { incr mirrored } elseif {$orient in {R0 MX}} { incr upright } else { lappend wrong "[$inst getName] $orient" }
    }
    idx_port {
      if {$orient ne "R0"} { lappend wrong "[$inst getName] $orient" }
    }
  }
}
if {$mirrored != $upright} {
  lappend wrong "$mirrored mirrored and $upright upright reorder SRAMs"
}
result orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? $wrong : "as planned"}]

# ROUTING LAYERS
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set expected_layer [expr {$level eq "idx_port" ? "M6" : "M7"}]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
result layers [expr {$top_layer eq $expected_layer && ![llength $high]}] \
  "signals up to $top_layer (specification $expected_layer)[expr {[llength $high] ? ", above it: [lrange $high 0 4]" : ""}]"

# SCAN
# Every flop but the reset synchronizers' is a scan flop.
set plain {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
    if {![string match SDFH* $master] && ![string match {*reset*.stage*} [$inst getName]]} {
      lappend plain "[$inst getName] $master"
    }
  }
}
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr stitched
        break
      }
    }
  }
}
result scan [expr {![llength $plain]}] \
  "[expr {$flops - [llength $plain]}] of $flops flops scan or reset synchronizer[expr {[llength $plain] ? ", plain: [lrange $plain 0 4]" : ""}]; [expr {$stitched ? "$stitched scan inputs stitched" : "chains not stitched yet"}]"

exit $failed
