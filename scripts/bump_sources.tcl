read_db $::env(ODB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# BUMPS
# Each rail's bumps stand on a 43.2 um grid, VSS offset by half a pitch in
# both directions. A bump's 16 um pad feeds the M9 straps of its net under
# it at four points. The rows are centred on the die's height, because
# counted from the bottom edge VSS got only two rows on the 133.92 um die.
# On the 138.24 um die each rail gets three.
set pitch 43.2
set pad 16.0

proc straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $found
}

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $scale}]
set height [expr {double([$die yMax]) / $scale}]
set half_rows [expr {int(($height - $pad) / ($pitch / 2))}]
set first_row [expr {($height - $half_rows * $pitch / 2) / 2}]
foreach {net offset row} [list VDD [expr {$pitch / 2}] $first_row VSS $pitch [expr {$first_row + $pitch / 2}]] {
  set points {}
  for {set y $row} {$y < $height - $pad / 2} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x < $width - $pad / 2} {set x [expr {$x + $pitch}]} {
      foreach strap [straps $net] {
        lassign $strap x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2.0 / $scale}]
        if {abs($centre - $x) > $pad / 2} {
          continue
        }
        foreach step {-6 -2 2 6} {
          set point_y [expr {$y + $step}]
          if {$point_y * $scale > $y0 && $point_y * $scale < $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          }
        }
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
