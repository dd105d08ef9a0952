set level $::env(LEVEL)
set failed 0
set reported 0

proc result {name ok detail} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  incr ::reported
  if {!$ok} {
    set ::failed 1
  }
}

proc finish {} {
  if {$::reported == 0} {
    puts "BAND FAIL: nothing checked (give ODB, LEF or both)"
    exit 1
  }
  puts [expr {$::failed ? "BAND FAIL" : "BAND PASS"}]
  exit $::failed
}

# BAND
# Only the band's lines of the level's settings are read, since the rest
# loads every library.
set file [open flow/$level/setup.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set\s+top_band} $line]} {
    eval $line
  }
}
close $file
foreach name {top_band top_band_layer top_band_guard} {
  if {![info exists $name]} {
    result settings 0 "no $name in flow/$level/setup.tcl"
    finish
  }
}
lassign $top_band band_low band_high

# Boxes are {x0 y0 x1 y1} in um. Returns the parts of the area that no box
# covers, as boxes of the grid that the box edges make.
proc uncovered {boxes x0 y0 x1 y1} {
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach x [list $bx0 $bx1] {
      if {$x > $x0 && $x < $x1} { lappend xs $x }
    }
    foreach y [list $by0 $by1] {
      if {$y > $y0 && $y < $y1} { lappend ys $y }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set holes {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set x [expr {($left + $right) / 2.0}]
      set y [expr {($bottom + $top) / 2.0}]
      set covered 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend holes [format "%.3f %.3f %.3f %.3f" $left $bottom $right $top]
      }
    }
  }
  return $holes
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

proc um_box {box scale} {
  return [list [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
    [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
}

proc box_text {box} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f)" {*}$box]
}

# PARTITION DATABASE
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $top_band_layer]

  # The self-test spoils the database first (DAMAGE names the script).
  if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
  }

  set die [um_box [$block getDieArea] $scale]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set guard_low [expr {$band_low - $top_band_guard}]
  set guard_high [expr {min($band_high + $top_band_guard, $die_y1)}]

  # Blockage
  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] eq "NULL" && [$box getTechLayer] eq $layer} {
      lappend blockages [um_box $box $scale]
    }
  }
  set holes [uncovered $blockages $die_x0 $guard_low $die_x1 $guard_high]
  result blockage [expr {![llength $holes]}] [format "%s blockage over y = %.3f to %.3f um, the full width of %.3f um%s" \
    $top_band_layer $guard_low $guard_high [expr {$die_x1 - $die_x0}] \
    [expr {[llength $holes] ? ", open at [join [lrange $holes 0 2] {, }]" : ""}]]

  # Signal and clock wiring
  # A via counts by its own box on the layer, so that a via from M5 up to
  # the layer's wiring outside the guard does not count by its M5 box.
  proc wire_boxes {wire layer scale} {
    set boxes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          if {[$shape getTechLayer] eq $layer} {
            lappend boxes [um_box $shape $scale]
          }
          continue
        }
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {double($x + [$box xMin]) / $scale}] [expr {double($y + [$box yMin]) / $scale}] \
              [expr {double($x + [$box xMax]) / $scale}] [expr {double($y + [$box yMax]) / $scale}]]
          }
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $boxes
  }

  set routed 0
  set nets 0
  set intruders {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    foreach box [wire_boxes $wire $layer $scale] {
      if {[overlaps $box $die_x0 $guard_low $die_x1 $guard_high]} {
        lappend intruders "[$net getName] [box_text $box]"
        break
      }
    }
  }
  set required [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
  set ok [expr {![llength $intruders] && (!$required || $routed > 0)}]
  set detail [format "%d of %d signal and clock nets routed, %d with %s in the band or guard" \
    $routed $nets [llength $intruders] $top_band_layer]
  if {$required && $routed == 0} {
    append detail ", but this database must be routed"
  }
  if {[llength $intruders]} {
    append detail ": [join [lrange $intruders 0 4] {; }]"
  }
  result wiring $ok $detail
}

# PARTITION ABSTRACT
# Read into the database above, or on the technology LEF alone.
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  if {![file exists $::env(LEF)]} {
    result abstract 0 "no abstract at $::env(LEF)"
    finish
  }
  if {[ord::get_db_tech] eq "NULL"} {
    read_lef $::env(TECH_LEF)
  }
  read_lef $::env(LEF)
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    result abstract 0 "no macro $level in $::env(LEF)"
    finish
  }
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $top_band_layer]
  set width [expr {double([$master getWidth]) / $scale}]
  set height [expr {double([$master getHeight]) / $scale}]
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend obstructions [um_box $box $scale]
    }
  }

  # Band open
  set closed {}
  foreach box $obstructions {
    if {[overlaps $box 0 $band_low $width $band_high]} {
      lappend closed [box_text $box]
    }
  }
  result band-open [expr {[llength $obstructions] && ![llength $closed]}] \
    [format "%d %s obstructions, %s over the band y = %.3f to %.3f um%s" [llength $obstructions] $top_band_layer \
      [expr {[llength $closed] ? "[llength $closed]" : "none"}] $band_low $band_high \
      [expr {[llength $closed] ? ": [join [lrange $closed 0 2] {, }]" : ""}]]

  # Rest closed
  set holes [concat [uncovered $obstructions 0 0 $width $band_low] \
    [uncovered $obstructions 0 $band_high $width $height]]
  result rest-closed [expr {![llength $holes]}] [format "%s closed over the %.3f x %.3f um outline but the band%s" \
    $top_band_layer $width $height [expr {[llength $holes] ? ", open at [join [lrange $holes 0 2] {, }]" : ""}]]

  # Supply pins
  # Every supply pin on the layer, and those inside the band, which the
  # top's straps continue through the channels.
  set counts {}
  set errors {}
  foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    set all 0
    set inside 0
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          incr all
          lassign [um_box $box $scale] x0 y0 x1 y1
          if {$y0 >= $band_low && $y1 <= $band_high} {
            incr inside
          }
        }
      }
    }
    if {$all == 0 || $inside == 0} {
      lappend errors $net
    }
    lappend counts "$net $all ($inside in the band)"
  }
  result supply-pins [expr {![llength $errors]}] "$top_band_layer supply pins: [join $counts {, }]"
}

finish
