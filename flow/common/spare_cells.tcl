set block [ord::get_db_block]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set vt_tag [regsub {VT$} [lindex $::env(VT) 0] ""]

# MASTERS
set spare_masters {}
foreach type $spare_mix {
  set name ${type}_ASAP7_75t_$vt_tag
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      error "spare cell $name is a dont-use cell ($pattern)"
    }
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  lappend spare_masters [string tolower [regsub {x[0-9p]+$} $type ""]] $master
}
set tie_master [[ord::get_db] findMaster $::env(TIELO_CELL)]
set group_width [$tie_master getWidth]
foreach {type master} $spare_masters {
  incr group_width [$master getWidth]
}

# ROWS
# Row pieces by their lower edge, each as {xMin xMax orientation}
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# KEEP-OUTS
# Macros with their clearance, placement regions, the reserved rows at the
# core's south edge, and the strip above each macro of the masters in
# spare_north_clearance.
set keepouts {}
lassign [list [dbu [lindex $spare_clearance 0]] [dbu [lindex $spare_clearance 1]]] clear_x clear_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
      [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
    if {[dict exists $spare_north_clearance [[$inst getMaster] getName]]} {
      set strip [dbu [dict get $spare_north_clearance [[$inst getMaster] getName]]]
      lappend keepouts [list [$core xMin] [$box yMax] [$core xMax] [expr {[$box yMax] + $strip}]]
    }
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$spare_reserved_rows > 0} {
  lappend keepouts [list [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + $spare_reserved_rows * $row_height}]]
}

# A group fits at x, y when it lies within one row piece and clear of every
# keep-out. Returns the row's orientation, or an empty string.
proc spare_fit {x y} {
  if {![dict exists $::row_pieces $y]} {
    return ""
  }
  set right [expr {$x + $::group_width}]
  set top [expr {$y + $::row_height}]
  foreach box $::keepouts {
    lassign $box xl yl xh yh
    if {$x < $xh && $right > $xl && $y < $yh && $top > $yl} {
      return ""
    }
  }
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece xl xh orient
    if {$x >= $xl && $right <= $xh} {
      return $orient
    }
  }
  return ""
}

# GRID
# The pitch starts at the square root of the core's area over the group
# count and shrinks until enough grid points fit. The groups then take
# evenly spaced points of that grid, whose lines are taken in alternate
# directions so that the points left over do not line up in columns.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {sqrt(double($core_width) * $core_height / $spare_groups)}]
while 1 {
  set columns [expr {max(1, int($core_width / $pitch))}]
  set lines [expr {max(1, int($core_height / $pitch))}]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    set y [expr {[$core yMin] + (int(($j + 0.5) * $core_height / $lines) / $row_height) * $row_height}]
    for {set i 0} {$i < $columns} {incr i} {
      set column [expr {$j % 2 ? $columns - 1 - $i : $i}]
      set x [expr {int(($column + 0.5) * $core_width / $columns - $group_width / 2)}]
      set x [expr {[$core xMin] + max(0, $x / $site_width * $site_width)}]
      set orient [spare_fit $x $y]
      if {$orient ne ""} {
        lappend points [list $x $y $orient]
      }
    }
  }
  if {[llength $points] >= $spare_groups} {
    break
  }
  set pitch [expr {$pitch * 0.98}]
  if {$pitch < 2 * $row_height} {
    error "spare cells: room for [llength $points] groups of $spare_groups"
  }
}

# GROUPS
set clock_net [[$block findBTerm $spare_clock] getNet]
set spare_cells {}
set tie_nets {}
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $points [expr {int(($group + 0.5) * [llength $points] / $spare_groups)}]] x y orient
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {type master} $spare_masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$type]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      $iterm connect [expr {[$mterm getName] eq "CLK" ? $clock_net : $low}]
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  lappend spare_cells {*}$cells
  lappend tie_nets $low
}

# DONT_TOUCH
# global_connect skips dont_touch cells, so the supplies are joined first.
# A dont_touch flop stops the tree builder (ODB-0370), so the flops stay
# free. The tie nets are held so that repair leaves them whole.
global_connect
foreach inst $spare_cells {
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts [format "spare cells: %d groups of %d cells, grid pitch %.1f um" $spare_groups [llength $cells] \
  [microns [expr {round($pitch)}]]]
