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
# Every flop but the reset synchronizers' and the spare flops is a scan
# flop. A spare flop has its inputs tied and no output.
set plain {}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
    if {[regexp {^spare_[0-9]+_dffhqn$} [$inst getName]] && [string match DFFHQN* $master]} {
      incr spare_flops
    } elseif {![string match SDFH* $master] && ![string match {*reset*.stage*} [$inst getName]]} {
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
  "[expr {$flops - [llength $plain] - $spare_flops}] of $flops flops scan or reset synchronizer, $spare_flops spare[expr {[llength $plain] ? ", plain: [lrange $plain 0 4]" : ""}]; [expr {$stitched ? "$stitched scan inputs stitched" : "chains not stitched yet"}]"

# TOP OUTLINES
# The top against the specification's figures for its outline (Pins and
# macros as built, Band outline, Wings outline), lower left corners in um
if {$level eq "gamboge_idx"} {
  set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : ""}]
  if {$outline ni {band wings}} {
    result outline 0 "no plan for outline '$outline', which is band or wings"
    exit 1
  }
  set centre [expr {$die_width / 2}]

  proc near {value target {limit 0.01}} {
    return [expr {abs($value - $target) <= $limit}]
  }

  proc bits {name first count} {
    set names {}
    for {set i $first} {$i < $first + $count} {incr i} {
      lappend names "$name\[$i\]"
    }
    return $names
  }

  proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    return $names
  }

  # Sorted x of pins that must be on the north edge. A missing pin or one on
  # another edge goes to the caller's list of errors.
  proc north_x {names errors_name} {
    upvar $errors_name errors
    set xs {}
    foreach name $names {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend errors "$name missing"
      } elseif {[side $bterm] ne "north"} {
        lappend errors "$name on the [side $bterm] edge"
      } else {
        lappend xs [pin_x $bterm]
      }
    }
    return [lsort -real $xs]
  }

  # The same in the given order, for runs whose order is planned
  proc north_x_in_order {names errors_name} {
    upvar $errors_name errors
    set xs {}
    foreach name $names {
      set found [north_x [list $name] errors]
      if {[llength $found]} {
        lappend xs [lindex $found 0]
      }
    }
    return $xs
  }

  proc pitch_errors {label xs pitch} {
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      if {![near [expr {$b - $a}] $pitch]} {
        return [list [format "%s pins at %.3f and %.3f um, not %.3f um apart" $label $a $b $pitch]]
      }
    }
    return {}
  }

  proc master_count {master} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        incr count
      }
    }
    return $count
  }

  proc find_macro {name errors_name} {
    upvar $errors_name errors
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      lappend errors "$name missing"
    }
    return $inst
  }

  proc gap {west east errors_name} {
    upvar $errors_name errors
    set west_inst [find_macro $west errors]
    set east_inst [find_macro $east errors]
    if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
      return -1
    }
    return [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
  }

  # PLANS
  # Die, aspect limits, the first partition's x, and each reorder bank's
  # x and orientation, with the rows of banks (y)
  if {$outline eq "band"} {
    set plan_width 432.0
    set plan_height 138.24
    set aspect_range {}
    set row_x 3.888
    set sram_rows {101.52}
    # Bank p + b of column p at x + 108p
    set sram_places {}
    foreach {columns places} {
      {0 1} {0 3.888 MY 4 24.248 R0 8 38.608 MY 12 58.968 R0}
      {2 3} {0 40.448 MY 4 60.808 R0 8 75.168 MY 12 95.528 R0}
    } {
      foreach p $columns {
        foreach {bank x orientation} $places {
          lappend sram_places [expr {$p + $bank}] [expr {$x + 108.0 * $p}] $orientation
        }
      }
    }
  } else {
    set plan_width 537.192
    set plan_height 111.24
    set aspect_range {4.5 5.5}
    set row_x 56.592
    # Bank b in tier 1 and bank b + 8 above it in tier 2 share x and
    # orientation (Bank places in the wings outline).
    set sram_rows {2.16 36.72}
    set sram_places {}
    foreach {bank x orientation} {
      0 1.08 MY
      4 19.44 R0
      1 27.80 MY
      5 46.16 R0
      2 482.664 MY
      6 501.024 R0
      3 509.384 MY
      7 527.744 R0
    } {
      lappend sram_places $bank $x $orientation [expr {$bank + 8}] $x $orientation
    }
  }

  # Outline
  set area [expr {$die_width * $die_height}]
  set aspect [expr {$die_width / $die_height}]
  set margins [lmap edge [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {um $edge}]
  set ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [near $die_width $plan_width] && [near $die_height $plan_height] \
    && $area <= 60000.0}]
  if {[llength $aspect_range]} {
    set ok [expr {$ok && $aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}]
  }
  foreach margin $margins {
    set ok [expr {$ok && [near $margin 1.08]}]
  }
  result outline $ok [format "%s: die %.3f x %.3f um, %.0f um2, %.2f:1, core margins %s um (plan %s x %s, %s60,000 um2 at most)" \
    $outline $die_width $die_height $area $aspect [join [lmap margin $margins {format %.3f $margin}] /] \
    $plan_width $plan_height [expr {[llength $aspect_range] ? "[join $aspect_range { to }]:1, " : ""}]]

  # Partitions
  # A row at y = 4.32 um, 100 um partitions 8 um apart
  set errors {}
  set count [master_count idx_port]
  if {$count != 4} {
    lappend errors "$count partitions"
  }
  for {set p 0} {$p < 4} {incr p} {
    set inst [find_macro u_port$p errors]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$row_x + 108.0 * $p}]
    if {[[$inst getMaster] getName] ne "idx_port" || [$inst getOrient] ne "R0" \
      || ![near [um [$box xMin]] $x] || ![near [um [$box yMin]] 4.32] \
      || ![near [um [$box getDX]] 100.0] || ![near [um [$box getDY]] 76.68]} {
      lappend errors [format "u_port%d %s %s %.3f x %.3f um at (%.3f, %.3f), planned R0 100 x 76.68 at (%.3f, 4.32)" $p \
        [[$inst getMaster] getName] [$inst getOrient] [um [$box getDX]] [um [$box getDY]] [um [$box xMin]] [um [$box yMin]] $x]
    }
  }
  result partitions [expr {![llength $errors]}] \
    [expr {[llength $errors] ? [lrange $errors 0 4] : "u_port0 to u_port3 R0, 100 x 76.68 um, at x = $row_x + 108p, y = 4.32 um"}]

  # Reorder SRAMs
  set errors {}
  set count [master_count fakeregfile_128x64]
  if {$count != 16} {
    lappend errors "$count reorder SRAMs"
  }
  foreach {bank x orientation} $sram_places {
    set y [lindex $sram_rows [expr {[llength $sram_rows] > 1 && $bank >= 8}]]
    set name u_reorder_buffer.u_bank$bank.u_bank
    set inst [find_macro $name errors]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [$inst getOrient] ne $orientation \
      || ![near [um [$box xMin]] $x] || ![near [um [$box yMin]] $y]} {
      lappend errors [format "bank %d %s %s at (%.3f, %.3f), planned %s at (%.3f, %.2f)" $bank \
        [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $orientation $x $y]
    }
  }
  result srams [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
    "16 banks at the tabled x and orientation in rows at y = [join $sram_rows {, }] um"}]

  # Channels
  # Partitions stand 8 um apart (10 um at most). In the band outline each
  # mirrored pair faces a 12 um logic channel and pairs stand 6 um apart.
  # In the wings each group's banks face a 10 um channel and the middle
  # columns of a wing abut.
  set spacings {}
  for {set p 0} {$p < 3} {incr p} {
    lappend spacings u_port$p u_port[expr {$p + 1}] 8.0
  }
  if {$outline eq "band"} {
    set bank_spacings {}
    for {set p 0} {$p < 4} {incr p} {
      lappend bank_spacings $p [expr {$p + 4}] 12.0 [expr {$p + 4}] [expr {$p + 8}] 6.0 \
        [expr {$p + 8}] [expr {$p + 12}] 12.0
    }
    set summary "three 8 um between partitions, eight 12 um SRAM channels, four 6 um pair gaps"
  } else {
    set bank_spacings {}
    foreach tier {0 8} {
      foreach {west east width} {0 4 10.0 1 5 10.0 2 6 10.0 3 7 10.0 4 1 0.0 6 3 0.0} {
        lappend bank_spacings [expr {$west + $tier}] [expr {$east + $tier}] $width
      }
    }
    set summary "three 8 um between partitions, eight 10 um SRAM channels, four abutting pairs"
  }
  foreach {west east width} $bank_spacings {
    lappend spacings u_reorder_buffer.u_bank$west.u_bank u_reorder_buffer.u_bank$east.u_bank $width
  }
  set errors {}
  foreach {west east width} $spacings {
    set space [gap $west $east errors]
    if {$space >= 0 && (![near $space $width] || ([string match u_port* $west] && $space > 10.0))} {
      lappend errors [format "%.3f um from %s to %s, planned %.1f" $space $west $east $width]
    }
  }
  result channels [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : $summary}]

  # PHY pins
  # Port p's 323 pins each directly under the pin of u_port<p> it feeds
  set errors {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(rx_clk|rx_rst_n|rx_data|tx_clk|tx_data)([0-3])(\[[0-9]+\])?$} [$bterm getName] -> base p index]} {
      continue
    }
    incr count
    set partition [$block findInst u_port$p]
    set iterm [expr {$partition eq "NULL" ? "NULL" : [$partition findITerm $base$index]}]
    if {$iterm eq "NULL"} {
      lappend errors "[$bterm getName] without u_port$p/$base$index"
      continue
    }
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[side $bterm] ne "south" || ![near [pin_x $bterm] $x]} {
      lappend errors [format "%s %s at %.3f um, u_port%d/%s%s at %.3f" [$bterm getName] [side $bterm] [pin_x $bterm] \
        $p $base $index $x]
    }
  }
  if {$count != 4 * 323} {
    lappend errors "$count PHY pins, planned [expr {4 * 323}]"
  }
  result phy-pins [expr {![llength $errors]}] \
    [expr {[llength $errors] ? [lrange $errors 0 4] : "$count PHY pins on the south edge, each under its partition pin"}]

  # Pin layer
  # Every signal pin on M5, at the die edge and on an M5 track
  set m5 [$tech findLayer M5]
  set tracks [[$block findTrackGrid $m5] getGridX]
  set track_first [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - $track_first}]
  set errors {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      lappend errors "[$bterm getName] not placed"
    }
    foreach box $boxes {
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box getTechLayer] ne $m5} {
        lappend errors "[$bterm getName] on [[$box getTechLayer] getName]"
      } elseif {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
        lappend errors [format "%s at y = %.3f to %.3f um, off the die edge" [$bterm getName] [um [$box yMin]] [um [$box yMax]]]
      } elseif {($centre_x - $track_first) % $track_pitch != 0} {
        lappend errors [format "%s at x = %.3f um, off the M5 tracks" [$bterm getName] [um $centre_x]]
      }
    }
  }
  result pin-layer [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
    "$count signal pins on M5 at the die edge, on M5 tracks"}]

  # Supply straps
  # The top's M6 supply straps in each channel between partitions against
  # the partitions' M6 supply pins, below and above the band of tracks
  # that each partition leaves to the top, and inside it. Each strap must
  # meet a pin of its net at the same y.
  set file [open flow/idx_port/setup.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set\s+top_band} $line]} {
      eval $line
    }
  }
  close $file
  set m6 [$tech findLayer M6]
  set pins {}
  set partition [$block findInst u_port0]
  if {$partition ne "NULL"} {
    set origin_y [lindex [$partition getOrigin] 1]
    foreach mterm [[$partition getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m6} {
            lappend pins [list [$mterm getName] [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
          }
        }
      }
    }
  }
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m6} {
          lappend straps [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set limit [expr {round(0.005 * $scale)}]
  foreach region {outside inside} {
    set strap_errors($region) {}
    set strap_matched($region) 0
  }
  if {![llength $pins] || ![info exists top_band]} {
    lappend strap_errors(outside) "no M6 supply pins on u_port0 or no band in flow/idx_port/setup.tcl"
    lappend strap_errors(inside) "not checked"
  } else {
    set band_low [expr {$origin_y + round([lindex $top_band 0] * $scale)}]
    set band_high [expr {$origin_y + round([lindex $top_band 1] * $scale)}]
    for {set p 0} {$p < 3} {incr p} {
      set west [$block findInst u_port$p]
      set east [$block findInst u_port[expr {$p + 1}]]
      if {$west eq "NULL" || $east eq "NULL"} {
        continue
      }
      set x0 [[$west getBBox] xMax]
      set x1 [[$east getBBox] xMin]
      set y0 [[$west getBBox] yMin]
      set y1 [[$west getBBox] yMax]
      set found 0
      foreach strap $straps {
        lassign $strap net sx0 sy0 sx1 sy1
        if {$sx0 >= $x1 || $sx1 <= $x0 || $sy0 >= $y1 || $sy1 <= $y0} {
          continue
        }
        incr found
        set region [expr {$sy1 > $band_low && $sy0 < $band_high ? "inside" : "outside"}]
        set match 0
        foreach pin $pins {
          lassign $pin pin_net py0 py1
          if {$pin_net eq $net && abs($sy0 - $py0) <= $limit && abs($sy1 - $py1) <= $limit} {
            set match 1
            break
          }
        }
        if {$match} {
          incr strap_matched($region)
        } else {
          lappend strap_errors($region) [format "%s strap at y = %.3f to %.3f um between u_port%d and u_port%d meets no pin" \
            $net [um $sy0] [um $sy1] $p [expr {$p + 1}]]
        }
      }
      if {!$found} {
        lappend strap_errors(outside) "no M6 supply strap between u_port$p and u_port[expr {$p + 1}]"
      }
    }
  }
  result straps [expr {![llength $strap_errors(outside)]}] [expr {[llength $strap_errors(outside)] ? [lrange $strap_errors(outside) 0 4] : \
    "$strap_matched(outside) M6 straps in the channels outside the band, each at a partition pin's y within 5 nm"}]
  result band-straps [expr {![llength $strap_errors(inside)]}] [expr {[llength $strap_errors(inside)] ? \
    "[llength $strap_errors(inside)] straps in the band without a partition pin ($strap_matched(inside) with one): [lrange $strap_errors(inside) 0 2]" : \
    "$strap_matched(inside) M6 straps in the channels at the band's height, each at a partition pin's y within 5 nm"}]

  # BAND OUTLINE PINS
  if {$outline eq "band"} {
    # Scratchpad columns
    # Column p carries slot p and then lanes p, p + 4, p + 8 and p + 12,
    # lowest bit first, over the side of partition p that its SRAMs leave
    # free: ending at its east edge in columns 0 and 1 and starting at its
    # west edge in columns 2 and 3, within a track.
    set errors {}
    set columns {}
    for {set p 0} {$p < 4} {incr p} {
      set names [bits sp_in_data [expr {128 * $p}] 128]
      foreach k [list $p [expr {$p + 4}] [expr {$p + 8}] [expr {$p + 12}]] {
        lappend names {*}[bits sp_out_data [expr {32 * $k}] 32]
      }
      set column_errors {}
      set xs [north_x_in_order $names column_errors]
      set partition [$block findInst u_port$p]
      if {[llength $column_errors] || $partition eq "NULL"} {
        lappend errors {*}[lrange $column_errors 0 1] "column $p not checked"
        continue
      }
      lappend errors {*}[pitch_errors "column $p" $xs 0.192]
      set box [$partition getBBox]
      set first [lindex $xs 0]
      set last [lindex $xs end]
      if {$p < 2 && ![near [expr {$last + 0.192}] [um [$box xMax]] 0.048]} {
        lappend errors [format "column %d ends at %.3f um, u_port%d at %.3f" $p [expr {$last + 0.192}] $p [um [$box xMax]]]
      }
      if {$p >= 2 && ![near $first [um [$box xMin]] 0.048]} {
        lappend errors [format "column %d starts at %.3f um, u_port%d at %.3f" $p $first $p [um [$box xMin]]]
      }
      dict set columns $p [list $first $last]
    }
    result columns [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
      "columns 0 to 3 at [join [lmap {p span} $columns {format "%.3f-%.3f" {*}$span}] ", "] um"}]

    # Control pins
    # At the die centre, between columns 1 and 2
    set errors {}
    set control_x [north_x_in_order {sp_in_valid sp_in_ready core_rst_n core_clk sp_out_valid sp_out_ready} errors]
    if {![llength $errors]} {
      lappend errors {*}[pitch_errors control $control_x 0.576]
      set control_middle [expr {([lindex $control_x 0] + [lindex $control_x end]) / 2}]
      if {![near $control_middle $centre 0.576]} {
        lappend errors [format "control pins centred at %.3f um, die centre %.3f" $control_middle $centre]
      }
      if {![dict exists $columns 1] || ![dict exists $columns 2]} {
        lappend errors "columns 1 and 2 not placed as planned"
      } elseif {[lindex $control_x 0] <= [lindex [dict get $columns 1] 1] || [lindex $control_x end] >= [lindex [dict get $columns 2] 0]} {
        lappend errors "control pins not between columns 1 and 2"
      }
    }
    result control-pins [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
      [format "6 pins at %.3f to %.3f um, die centre %.3f" [lindex $control_x 0] [lindex $control_x end] $centre]}]

    # Register port
    # From x = 8 um in the planned order, west of column 0
    set errors {}
    set names [concat reg_clk reg_rst_n csr_req csr_write csr_ack [bits csr_addr 0 16] [bits csr_wdata 0 32] \
      [bits csr_rdata 0 32]]
    set all [port_names {^(reg_|csr_)}]
    if {[llength $all] != 85} {
      lappend errors "[llength $all] register port pins, planned 85"
    }
    set xs [north_x_in_order $names errors]
    lappend errors {*}[pitch_errors "register port" $xs 0.192]
    if {![llength $xs] || ![near [lindex $xs 0] 8.0 0.048]} {
      lappend errors [format "register port from %s um, planned 8" [lindex $xs 0]]
    } elseif {![dict exists $columns 0] || [lindex $xs end] >= [lindex [dict get $columns 0] 0]} {
      lappend errors "register port not west of column 0"
    }
    result register-port [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
      [format "85 pins at %.3f to %.3f um" [lindex $xs 0] [lindex $xs end]]}]
  }

  # WINGS OUTLINE PINS
  if {$outline eq "wings"} {
    # Egress and control pins
    # Centred on the die within one control pitch, lanes 0 to 7 west of the
    # control pins and 8 to 15 east
    set errors {}
    set control_x [north_x {sp_in_valid sp_in_ready core_rst_n core_clk sp_out_valid sp_out_ready} errors]
    set lanes_west [north_x [bits sp_out_data 0 256] errors]
    set lanes_east [north_x [bits sp_out_data 256 256] errors]
    if {![llength $errors]} {
      lappend errors {*}[pitch_errors control $control_x 0.576] {*}[pitch_errors "lanes 0 to 7" $lanes_west 0.192] \
        {*}[pitch_errors "lanes 8 to 15" $lanes_east 0.192]
      set egress_first [lindex $lanes_west 0]
      set egress_last [lindex $lanes_east end]
      if {[lindex $lanes_west end] >= [lindex $control_x 0] || [lindex $lanes_east 0] <= [lindex $control_x end]} {
        lappend errors "lanes not on both sides of the control pins"
      }
      set middle [expr {($egress_first + $egress_last) / 2}]
      set control_middle [expr {([lindex $control_x 0] + [lindex $control_x end]) / 2}]
      if {![near $middle $centre 0.576] || ![near $control_middle $centre 0.576]} {
        lappend errors [format "egress pins centred at %.3f um, control pins at %.3f, die centre %.3f" $middle $control_middle $centre]
      }
    }
    result centre-pins [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
      [format "lanes 0 to 7 from %.3f um, control pins %.3f to %.3f, lanes 8 to 15 to %.3f, die centre %.3f" \
        $egress_first [lindex $control_x 0] [lindex $control_x end] $egress_last $centre]}]

    # Ingress slots
    # Slot p above partition p. The plan counts a run of pins as ending one
    # pitch past its last pin, and pins snap to the 0.048 um M5 tracks, so the
    # 2 um clearances hold to within a track.
    set errors {}
    set slots {}
    for {set p 0} {$p < 4} {incr p} {
      set slot_errors {}
      set xs [north_x [bits sp_in_data [expr {128 * $p}] 128] slot_errors]
      set partition [$block findInst u_port$p]
      if {[llength $slot_errors] || $partition eq "NULL"} {
        lappend errors {*}$slot_errors "slot $p not checked"
        continue
      }
      lappend errors {*}[pitch_errors "slot $p" $xs 0.192]
      set box [$partition getBBox]
      set first [lindex $xs 0]
      set last [lindex $xs end]
      if {$first < [um [$box xMin]] || $last > [um [$box xMax]]} {
        lappend errors [format "slot %d at %.3f to %.3f um, beyond u_port%d" $p $first $last $p]
      }
      set partition_centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      switch $p {
        1 {
          if {![info exists egress_first]} {
            lappend errors "slot 1 not checked against the egress pins"
          } elseif {![near [expr {$egress_first - $last - 0.192}] 2.0 0.048]} {
            lappend errors [format "slot 1 ends %.3f um west of the egress pins, planned 2" [expr {$egress_first - $last - 0.192}]]
          }
        }
        2 {
          if {![info exists egress_last]} {
            lappend errors "slot 2 not checked against the egress pins"
          } elseif {![near [expr {$first - $egress_last - 0.192}] 2.0 0.048]} {
            lappend errors [format "slot 2 starts %.3f um east of the egress pins, planned 2" [expr {$first - $egress_last - 0.192}]]
          }
        }
        default {
          if {![near [expr {($first + $last) / 2}] $partition_centre 0.192]} {
            lappend errors [format "slot %d centred at %.3f um, u_port%d at %.3f" $p [expr {($first + $last) / 2}] $p $partition_centre]
          }
        }
      }
      dict set slots $p [list $first $last]
    }
    result ingress [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
      "slots 0 to 3 at [join [lmap {p span} $slots {format "%.3f-%.3f" {*}$span}] ", "] um"}]

    # Register port
    # Between slots 0 and 1
    set errors {}
    set names [port_names {^(reg_|csr_)}]
    set xs [north_x $names errors]
    if {[llength $names] != 85} {
      lappend errors "[llength $names] register port pins, planned 85"
    }
    lappend errors {*}[pitch_errors "register port" $xs 0.192]
    if {![dict exists $slots 0] || ![dict exists $slots 1]} {
      lappend errors "slots 0 and 1 not placed as planned"
    } elseif {![llength $xs] || [lindex $xs 0] <= [lindex [dict get $slots 0] 1] || [lindex $xs end] >= [lindex [dict get $slots 1] 0]} {
      lappend errors [format "register port at %s to %s um, not between slots 0 and 1" [lindex $xs 0] [lindex $xs end]]
    }
    result register-port [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
      [format "85 pins at %.3f to %.3f um, between slots 0 and 1" [lindex $xs 0] [lindex $xs end]]}]
  }

  # Scan pins
  # At the north-east end, the run ending 2 um from the corner
  set errors {}
  set names [port_names {^(scan_|test_mode$)}]
  set xs [north_x $names errors]
  if {[llength $names] != 22} {
    lappend errors "[llength $names] scan pins, planned 22"
  }
  lappend errors {*}[pitch_errors scan $xs 0.192]
  if {[llength $xs]} {
    set space [expr {$die_width - [lindex $xs end] - 0.192}]
    if {![near $space 2.0 0.048]} {
      lappend errors [format "scan pins end %.3f um from the east corner, planned 2" $space]
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] ni $names && [$bterm getSigType] ni {POWER GROUND} && [side $bterm] eq "north" \
        && [pin_x $bterm] > [lindex $xs 0]} {
        lappend errors "[$bterm getName] east of the first scan pin"
      }
    }
  }
  result scan-pins [expr {![llength $errors]}] [expr {[llength $errors] ? [lrange $errors 0 4] : \
    [format "22 pins at %.3f to %.3f um, ending %.3f um from the east corner" [lindex $xs 0] [lindex $xs end] $space]}]
}

exit $failed
