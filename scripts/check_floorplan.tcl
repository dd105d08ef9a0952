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

# WINGS OUTLINE
# The top against the specification's figures (Wings outline), lower left
# corners in um
if {$level eq "gamboge_idx"} {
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

  # Outline
  set area [expr {$die_width * $die_height}]
  set aspect [expr {$die_width / $die_height}]
  set margins [lmap edge [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {um $edge}]
  set ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [near $die_width 537.192] && [near $die_height 111.24] \
    && $aspect >= 4.5 && $aspect <= 5.5 && $area <= 60000.0}]
  foreach margin $margins {
    set ok [expr {$ok && [near $margin 1.08]}]
  }
  result outline $ok [format "die %.3f x %.3f um, %.0f um2, %.2f:1, core margins %s um (plan 537.192 x 111.24, 4.5 to 5.5:1, 60,000 um2 at most)" \
    $die_width $die_height $area $aspect [join [lmap margin $margins {format %.3f $margin}] /]]

  # Partitions
  # A row at y = 4.32 um from x = 56.592 um, 100 um partitions 8 um apart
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
    set x [expr {56.592 + 108.0 * $p}]
    if {[[$inst getMaster] getName] ne "idx_port" || [$inst getOrient] ne "R0" \
      || ![near [um [$box xMin]] $x] || ![near [um [$box yMin]] 4.32]} {
      lappend errors [format "u_port%d %s %s at (%.3f, %.3f), planned R0 at (%.3f, 4.32)" $p \
        [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $x]
    }
  }
  result partitions [expr {![llength $errors]}] \
    [expr {[llength $errors] ? [lrange $errors 0 4] : "u_port0 to u_port3 R0 at x = 56.592 + 108p, y = 4.32 um"}]

  # Reorder SRAMs
  # Bank b in tier 1 and bank b + 8 above it in tier 2 share x and
  # orientation (Bank places in the wings outline).
  set sram_places {
    0 1.08 MY
    4 19.44 R0
    1 27.80 MY
    5 46.16 R0
    2 482.664 MY
    6 501.024 R0
    3 509.384 MY
    7 527.744 R0
  }
  set tiers {2.16 36.72}
  set errors {}
  set count [master_count fakeregfile_128x64]
  if {$count != 16} {
    lappend errors "$count reorder SRAMs"
  }
  foreach {bank x orientation} $sram_places {
    foreach tier_bank [list $bank [expr {$bank + 8}]] y $tiers {
      set name u_reorder_buffer.u_bank$tier_bank.u_bank
      set inst [find_macro $name errors]
      if {$inst eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [$inst getOrient] ne $orientation \
        || ![near [um [$box xMin]] $x] || ![near [um [$box yMin]] $y]} {
        lappend errors [format "bank %d %s %s at (%.3f, %.3f), planned %s at (%.3f, %.2f)" $tier_bank \
          [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $orientation $x $y]
      }
    }
  }
  result srams [expr {![llength $errors]}] \
    [expr {[llength $errors] ? [lrange $errors 0 4] : "16 banks at the tabled x in both tiers (y = 2.16, 36.72 um), MY west and R0 east of each channel"}]

  # Channels
  # Each group's banks face a 10 um channel, the middle columns of a wing
  # abut, and partitions stand 8 um apart.
  proc gap {west east errors_name} {
    upvar $errors_name errors
    set west_inst [find_macro $west errors]
    set east_inst [find_macro $east errors]
    if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
      return -1
    }
    return [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
  }
  set spacings {}
  for {set p 0} {$p < 3} {incr p} {
    lappend spacings u_port$p u_port[expr {$p + 1}] 8.0
  }
  foreach tier {0 8} {
    foreach {west east width} {0 4 10.0 1 5 10.0 2 6 10.0 3 7 10.0 4 1 0.0 6 3 0.0} {
      lappend spacings u_reorder_buffer.u_bank[expr {$west + $tier}].u_bank \
        u_reorder_buffer.u_bank[expr {$east + $tier}].u_bank $width
    }
  }
  set errors {}
  foreach {west east width} $spacings {
    set space [gap $west $east errors]
    if {$space >= 0 && ![near $space $width]} {
      lappend errors [format "%.3f um from %s to %s, planned %.1f" $space $west $east $width]
    }
  }
  result channels [expr {![llength $errors]}] \
    [expr {[llength $errors] ? [lrange $errors 0 4] : "eight 10 um SRAM channels, four abutting pairs, three 8 um between partitions"}]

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
    if {![near [pin_x $bterm] $x]} {
      lappend errors [format "%s at %.3f um, u_port%d/%s%s at %.3f" [$bterm getName] [pin_x $bterm] $p $base $index $x]
    }
  }
  if {$count != 4 * 323} {
    lappend errors "$count PHY pins, planned [expr {4 * 323}]"
  }
  result phy-pins [expr {![llength $errors]}] \
    [expr {[llength $errors] ? [lrange $errors 0 4] : "$count PHY pins, each under its partition pin"}]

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
