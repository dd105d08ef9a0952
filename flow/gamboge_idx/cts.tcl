# SCAN CHAINS
set scan_chains {0 core_clk 1 reg_clk}
source flow/common/scan_stitch.tcl
detailed_placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set row [expr {([dbu $y] - [$core yMin]) / [$site getHeight]}]
  set left [expr {[$core xMin] + ([dbu $x] - [[$inst getMaster] getWidth] / 2 - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $left [expr {[$core yMin] + $row * [$site getHeight]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Nets take the name of their driver with _net, since a netlist can't give
# a net and an instance the same name.
proc new_net {name} {
  lappend ::trunk_nets ${name}_net
  return [odb::dbNet_create [ord::get_db_block] ${name}_net]
}

# SRAM CLOCK PINS
# The tree builder would put the reorder SRAMs on a macro tree of their own,
# clocked well before the flops. They are left out of the build and hung on
# the tree after it.
set sram_clock_pins [detach_clock_pins fakeregfile_128x64 {wclk rclk}]

# CORE_CLK TRUNK
# Built by hand from the pin at the north edge's centre: a root buffer under
# the pin, a centre buffer in the corridor, and an H of equal arms to a branch
# buffer between partitions 0 and 1 and one between 2 and 3. Each branch net
# feeds, above each of its two partitions, a buffer to the partition's
# core_clk pin and a buffer to the tap of that column's leaf tree. Equal arms
# and equal loads keep the four partition pins within a few ps at both
# corners.
set trunk_nets {}
set trunk_master BUFx12f_ASAP7_75t_L
set core_clk_net [[$block findBTerm core_clk] getNet]
set corridor_y [expr {[microns [[[$block findInst u_port0] getBBox] yMax]] + 1.5}]
set pin_x {}
for {set p 0} {$p < 4} {incr p} {
  set partition [$block findInst u_port$p]
  lappend pin_x [block_pin_x $partition core_clk]
  [$partition findITerm core_clk] disconnect
}
set centre_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set top_y [expr {[microns [$core yMax]] - 1.0}]

set root_net [new_net core_clk_root]
clock_buffer core_clk_root $trunk_master $centre_x $top_y $core_clk_net $root_net
set centre_net [new_net core_clk_centre]
clock_buffer core_clk_centre $trunk_master $centre_x $corridor_y $root_net $centre_net
set taps {}
foreach side {west east} pair {{0 1} {2 3}} {
  set branch_x [expr {([lindex $pin_x [lindex $pair 0]] + [lindex $pin_x [lindex $pair 1]]) / 2}]
  set branch_net [new_net core_clk_$side]
  clock_buffer core_clk_$side $trunk_master $branch_x $corridor_y $centre_net $branch_net
  foreach p $pair {
    set x [lindex $pin_x $p]
    set partition_net [new_net core_clk_port$p]
    clock_buffer core_clk_port$p $trunk_master $x $corridor_y $branch_net $partition_net
    [[$block findInst u_port$p] findITerm core_clk] connect $partition_net
    set tap_net [new_net core_clk_tap$p]
    clock_buffer core_clk_tap$p $trunk_master [expr {$x + 2.0}] [expr {$corridor_y + 0.27}] $branch_net $tap_net
    lappend taps $tap_net
  }
}

# COLUMN TAPS
# Each core_clk flop of the top goes to the tap of the column it stands in,
# split at the middles between the partition pins.
set column_flops {}
set bounds [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] $centre_x \
  [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]]
foreach iterm [$core_clk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [$block findInst core_clk_root]} {
    continue
  }
  set x [microns [lindex [$inst getLocation] 0]]
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $column]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend column_flops $column $inst
  }
}
detailed_placement

# LEAF TREES
clock_tree_synthesis -clk_nets [concat [lmap net $taps {$net getName}] reg_clk] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRUNK AND TAP DELAYS
# The partition's own tree puts its flops 170 ps after its core_clk pin at SS.
# Delay buffers after the root bring the partition pins to about 280 ps, and
# ahead of each column's tap so that the top's flops meet the partitions'
# flops at SS.
set partition_latency 170
proc pin_arrival_mean {corner} {
  set sum 0.0
  for {set p 0} {$p < 4} {incr p} {
    set sum [expr {$sum + [clock_arrival u_port$p/core_clk $corner]}]
  }
  return [expr {$sum / 4}]
}

proc insert_delay {driver name} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  set new [new_net $name]
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect $new
  lassign [$driver getLocation] x y
  set inst [odb::dbInst_create $block [$driver getMaster] $name]
  $inst setLocation $x [expr {$y - [[$driver getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $new
  [$inst findITerm Y] connect $net
}

set delays 0
while {[pin_arrival_mean slow] < 270 && $delays < 12} {
  insert_delay [$block findInst core_clk_root] core_clk_root_delay$delays
  incr delays
  estimate_parasitics -placement
}
puts [format "core_clk trunk: %d delay buffers, partition pins at %.1f ps (SS)" $delays [pin_arrival_mean slow]]

set target [expr {[pin_arrival_mean slow] + $partition_latency}]
for {set p 0} {$p < 4} {incr p} {
  set flops [dict get $column_flops $p]
  set delays 0
  while {[mean_clock_arrival_at $flops slow] < $target - 10 && $delays < 12} {
    insert_delay [$block findInst core_clk_tap$p] core_clk_tap${p}_delay$delays
    incr delays
    estimate_parasitics -placement
  }
  puts [format "column %d: %d flops, %d tap delay buffers, flops at %.1f ps against %.1f (SS)" \
    $p [llength $flops] $delays [mean_clock_arrival_at $flops slow] $target]
}

# REORDER SRAM CLOCKS
# Each SRAM clock pin hangs on the column tree where it arrives about 50 ps
# ahead of the flops, which gives the SRAM inputs their hold margin with few
# buffers.
set hung {}
for {set p 0} {$p < 4} {incr p} {
  set pins {}
  foreach {inst pin} $sram_clock_pins {
    set x [microns [lindex [$inst getLocation] 0]]
    set column 0
    foreach bound $bounds {
      if {$x > $bound} {
        incr column
      }
    }
    if {$column == $p} {
      lappend pins $inst $pin
    }
  }
  set hung [concat $hung [hang_clock_pins $pins [[[$block findInst core_clk_tap$p] findITerm Y] getNet] \
    [expr {$target - 50}] 60]]
}
puts [join $hung "\n"]

# The first choice assumes 25 ps through each SRAM's clock buffer and its
# wire, and the SRAMs then arrived at 436 to 515 ps against a target of 400
# (run cts_gamboge_idx_2). Each buffer's real delay is measured and the
# buffer is moved to the tree net whose driver makes up the difference, in a
# few passes.
proc retune_macro_clocks {root_nets target reach} {
  set block [ord::get_db_block]
  set candidates {}
  foreach root $root_nets {
    foreach net [clock_tree_nets $root] {
      if {[string match macro_clock* [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          lappend candidates $net [lindex [$driver getLocation] 0] [lindex [$driver getLocation] 1] \
            [clock_arrival [$driver getName]/[[$iterm getMTerm] getName] slow]
        }
      }
    }
  }
  set moved 0
  foreach buffer [$block getInsts] {
    if {![string match macro_clock_buffer* [$buffer getName]]} {
      continue
    }
    set sink ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
        break
      }
    }
    set arrival [clock_arrival [[$sink getInst] getName]/[[$sink getMTerm] getName] slow]
    set own_delay [expr {$arrival - [clock_arrival [$buffer getName]/A slow]}]
    lassign [$buffer getLocation] x y
    set best ""
    foreach {net net_x net_y net_arrival} $candidates {
      if {[microns [expr {abs($net_x - $x) + abs($net_y - $y)}]] > $reach} {
        continue
      }
      set cost [expr {abs($net_arrival + $own_delay - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne "" && $best ne [[$buffer findITerm A] getNet] && abs($arrival - $target) > $best_cost + 2.0} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      incr moved
    }
  }
  return $moved
}

set tap_nets {}
for {set p 0} {$p < 4} {incr p} {
  lappend tap_nets [[[$block findInst core_clk_tap$p] findITerm Y] getNet]
}
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set moved [retune_macro_clocks $tap_nets [expr {$target - 50}] 60]
  puts "SRAM clocks, pass $pass: $moved buffers moved"
  if {$moved == 0} {
    break
  }
}
set sram_arrivals {}
foreach {inst pin} $sram_clock_pins {
  lappend sram_arrivals [clock_arrival [$inst getName]/$pin slow]
}
puts [format "SRAM clock pins at %.1f to %.1f ps against %.1f (SS)" \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] [expr {$target - 50}]]

# PLACEMENT OF THE NEW BUFFERS
# Supplies first, since global_connect passes over dont_touch cells.
global_connect
set_dont_touch [get_cells {core_clk_* macro_clock_buffer*}]
set clock_dont_touch [concat $trunk_nets macro_clock*]
detailed_placement
estimate_parasitics -placement
