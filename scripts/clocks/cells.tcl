set report "CELLS"

proc fail {message} {
  puts "$::report FAIL: $message"
  exit 1
}

set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32}]
if {![info exists ::env(LEVEL_DBS)] || [llength $::env(LEVEL_DBS)] == 0} {
  fail "LEVEL_DBS is not set"
}

# DATABASES
# The first is the top. A DEF is read with the kit's LEFs and those in
# EXTRA_LEFS, which must hold the partition's abstract.
set lef_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
set blocks {}
foreach path $::env(LEVEL_DBS) {
  if {![file readable $path]} {
    fail "missing database '$path'"
  }
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".odb"} {
    odb::read_db $db $path
  } else {
    set lefs [concat $lef_dir/asap7_tech_1x_201209.lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] \
      [glob -nocomplain $lef_dir/fakeregfile_*.lef] \
      [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]
    foreach lef $lefs {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail "no design in '$path'"
  }
  lappend blocks [[$db getChip] getBlock]
}
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source $::env(EXTRA_TCL)
}

# COUNTS
# Taps, fillers and decaps are left out of the cell count, and macros and
# partitions count as blocks.
set counts [dict create]
foreach block $blocks {
  set name [$block getName]
  set micron [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set block_area 0.0
  set instances [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + $area}]
      dict incr instances [$master getName]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core_area [expr {double([[$block getCoreArea] area]) / $micron / $micron}]
  if {$cells == 0 || $core_area <= 0} {
    fail "$name has no cells or no core area"
  }
  dict set counts $name [dict create cells $cells slvt $slvt cell_area $cell_area \
    block_area $block_area core_area $core_area instances $instances]
}

# TABLE
# Each partition counts once for every copy of it in the top.
set top [[lindex $blocks 0] getName]
set top_instances [dict get $counts $top instances]
puts "cells and utilization by level, areas in um2"
set format "%-14s %6s %8s %8s %6s %10s %10s %10s %6s"
puts [format $format level copies cells SLVT share "cell area" "macro area" "core area" util]
set total_cells 0
set total_slvt 0
foreach block $blocks {
  set name [$block getName]
  set copies [expr {$name eq $top ? 1 : ([dict exists $top_instances $name] ? [dict get $top_instances $name] : 0)}]
  if {$copies == 0} {
    fail "$name is not placed in $top"
  }
  dict with counts $name {
    puts [format $format $name $copies $cells $slvt [format %.1f%% [expr {100.0 * $slvt / $cells}]] \
      [format %.1f $cell_area] [format %.1f $block_area] [format %.1f $core_area] \
      [format %.1f%% [expr {100.0 * ($cell_area + $block_area) / $core_area}]]]
    incr total_cells [expr {$copies * $cells}]
    incr total_slvt [expr {$copies * $slvt}]
  }
}
set share [expr {100.0 * $total_slvt / $total_cells}]
puts [string trimright [format $format all "" $total_cells $total_slvt [format %.1f%% $share] "" "" "" ""]]

if {$share > $slvt_limit} {
  fail [format "SLVT is %.1f%% of all cells, over %s%%" $share $slvt_limit]
}
puts [format "$report PASS: SLVT %.1f%% of %d cells" $share $total_cells]
