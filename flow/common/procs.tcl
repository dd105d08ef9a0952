proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Nearest track of a layer to x, in microns.
proc on_track {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origins [$grid getGridX]
  set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
  set first [lindex $origins 0]
  return [microns [expr {$first + round(double([dbu $x] - $first) / $pitch) * $pitch}]]
}

# Pins in the given order along the south or north edge, from x_start at a
# fixed pitch, on the tracks of a vertical layer. Returns the x of each pin.
proc place_edge_pins {names edge x_start pitch layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? 0 : [microns [$die yMax]]}]
  set placed {}
  set x $x_start
  foreach name $names {
    if {$name ne ""} {
      set location [on_track $layer $x]
      place_pin -pin_name $name -layer $layer -location [list $location $y] \
        -pin_size {0.024 0.288} -force_to_die_boundary
      dict set placed $name $location
    }
    set x [expr {$x + $pitch}]
  }
  return $placed
}

# The bits of a bus port, lowest first.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The first cell on a port's net whose master matches the pattern.
proc port_cell {port pattern} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scan flop on a net: one with D or QN on it, or one whose QN drives the
# inverter that drives it (a flop's uninverted output).
proc net_flop {net} {
  foreach far [$net getITerms] {
    set inst [$far getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$far getMTerm] getName] in {D QN}} {
      return $inst
    }
  }
  foreach far [$net getITerms] {
    set inst [$far getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [$far isOutputSignal]} {
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL"} {
        continue
      }
      foreach near [$input getITerms] {
        set flop [$near getInst]
        if {[string match SDFH* [[$flop getMaster] getName]] && [[$near getMTerm] getName] eq "QN"} {
          return $flop
        }
      }
    }
  }
  return ""
}

# The scan flop on a port's net, following at most one buffer and the
# inverter after a flop.
proc port_flop {port} {
  set flop [port_cell $port SDFH*]
  set buffer [port_cell $port BUF*]
  if {$flop ne "" || $buffer eq ""} {
    return $flop
  }
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [$net getBTerms] eq ""} {
      return [net_flop $net]
    }
  }
  return ""
}

# Cells centred over their pins ({instance x ...}) along the south edge, dealt
# over a band of rows in turn so that neighbours do not collide. They are held
# FIRM through global placement and legalized with the rest afterwards.
proc place_over_pins {cells first_row rows} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set core_x [[$block getCoreArea] xMin]
  set core_y [[$block getCoreArea] yMin]
  set index 0
  foreach {inst x} $cells {
    if {$inst eq ""} {
      continue
    }
    set row [expr {$first_row + $index % $rows}]
    set width [[$inst getMaster] getWidth]
    set left [expr {$core_x + ([dbu $x] - $width / 2 - $core_x) / [$site getWidth] * [$site getWidth]}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $left [expr {$core_y + $row * [$site getHeight]}]
    $inst setPlacementStatus FIRM
    incr index
  }
  return $index
}

# The x centre of a pin of a placed block, in die coordinates.
proc block_pin_x {inst pin} {
  set master [$inst getMaster]
  set mterm [$master findMTerm $pin]
  set box [$mterm getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  return [microns [expr {[lindex [$inst getOrigin] 0] + $center}]]
}

# The bloated abstract closes every layer that the partition uses. Each
# obstruction on the band's layer is cut at the band (low to high, um), so
# that the top can route there between the supply pins, which the abstract
# keeps.
proc open_top_band {lef layer low high} {
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obstructions 0
  set in_layer 0
  set opened 0
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    set keyword [lindex $fields 0]
    if {$keyword eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $keyword eq "END"} {
      set in_obstructions 0
      set in_layer 0
    } elseif {$in_obstructions && $keyword eq "LAYER"} {
      set in_layer [expr {[lindex $fields 1] eq $layer}]
    } elseif {$in_layer && $keyword eq "RECT"} {
      if {[llength $fields] != 6 || [lindex $fields end] ne ";"} {
        error "open_top_band: unparsed line in $lef: $line"
      }
      lassign [lrange $fields 1 4] x1 y1 x2 y2
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      if {$y1 < $low} {
        lappend output "${indent}RECT  $x1 $y1 $x2 [expr {min($y2, $low)}] ;"
      }
      if {$y2 > $high} {
        lappend output "${indent}RECT  $x1 [expr {max($y1, $high)}] $x2 $y2 ;"
      }
      incr opened
      continue
    }
    lappend output $line
  }
  if {$opened == 0} {
    error "open_top_band: no $layer obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "top routing band: $opened $layer obstructions opened from $low to $high um"
}

# The top's wires in the band, as grounded M6 wires on every track of the
# top's grid there that keeps the deck's spacing to the supply straps and to
# the band's edges, which the abstract's obstructions make. The top's grid is
# the level's own (the same make_tracks) moved by the level's height in the
# top (partition_y, um). Returns the new wire of the ground net, which
# clear_top_band removes again.
proc fill_top_band {layer_name low high partition_y} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set width [$layer getWidth]
  set half [expr {$width / 2}]
  set length [expr {[$die xMax] - [$die xMin]}]
  set band_low [dbu $low]
  set band_high [dbu $high]

  # Keep-outs of a track's centre, one per neighbour
  set blocked {}
  foreach {bottom top thickness} [list [$die yMin] $band_low $band_low $band_high [$die yMax] [$die dy]] {
    set spacing [$layer getSpacing $thickness $length]
    lappend blocked [list [expr {$bottom - $spacing - $half}] [expr {$top + $spacing + $half}]]
  }
  set ground ""
  set straps 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    if {$ground eq "" && [$net getSigType] eq "GROUND"} {
      set ground $net
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMax] <= $band_low || [$box yMin] >= $band_high} {
          continue
        }
        set spacing [$layer getSpacing [$box getDY] [$box getDX]]
        lappend blocked [list [expr {[$box yMin] - $spacing - $half}] [expr {[$box yMax] + $spacing + $half}]]
        incr straps
      }
    }
  }
  if {$ground eq ""} {
    error "fill_top_band: no ground net"
  }

  # Tracks of the top's grid
  set grid [[$block findTrackGrid $layer] getGridY]
  set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set first [expr {([lindex $grid 0] - [dbu $partition_y]) % $pitch}]
  set fill [odb::dbSWire_create $ground ROUTED]
  set tracks 0
  for {set y [expr {$first + ($band_low - $first) / $pitch * $pitch}]} {$y <= $band_high} {incr y $pitch} {
    set free 1
    foreach keepout $blocked {
      if {$y > [lindex $keepout 0] && $y < [lindex $keepout 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      odb::dbSBox_create $fill $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}] STRIPE
      incr tracks
    }
  }
  puts [format "top band fill: %d %s wires on %s between %.3f and %.3f um, %d straps" \
    $tracks $layer_name [$ground getName] $low $high $straps]
  return $fill
}

proc clear_top_band {fill} {
  odb::dbSWire_destroy $fill
}
