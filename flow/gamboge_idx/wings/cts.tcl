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
# The tree builder would put the reorder SRAMs on the flops' tree as a macro
# tree of their own, clocked well before the flops. They are taken off the
# clock net here and get a tap of their own in each wing.
set sram_clock_pins [detach_clock_pins fakeregfile_128x64 {wclk rclk}]

# CORE_CLK TRUNK
# Built by hand from the pin at the north edge's centre: a root buffer under
# the pin and a centre buffer in the corridor. From there every net of the
# trunk runs point to point, its driver at one end and its loads together at
# the other: an arm driver beside the centre buffer for each side, a repeater
# half way, a branch buffer between partitions 0 and 1 (2 and 3), and beside
# it an arm driver for each partition, whose net ends above the partition at
# the buffer to its core_clk pin and the buffer to its column's tap. Arms of
# equal length with equal loads keep the four partition pins within a few ps
# at both corners. Each wing has an arm of its own from the centre net,
# with a repeater every third of the way, to the wing's open top, where the
# wing's flop tap and SRAM tap stand side by side. Taken from the branch
# buffer, the wing's flops came 36 ps after the others and its SRAM clocks
# 160 ps after their target on placement estimates (first wings trial).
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

# The wings' open tops, above tier 2 of the SRAMs
set row_x0 [microns [[[$block findInst u_port0] getBBox] xMin]]
set row_x1 [microns [[[$block findInst u_port3] getBBox] xMax]]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set wing_y [expr {$corridor_y + 4.0}]
set wing_x [list [expr {($core_x0 + $row_x0) / 2}] [expr {($row_x1 + $core_x1) / 2}]]

set root_net [new_net core_clk_root]
clock_buffer core_clk_root $trunk_master $centre_x $top_y $core_clk_net $root_net
set centre_net [new_net core_clk_centre]
clock_buffer core_clk_centre $trunk_master $centre_x $corridor_y $root_net $centre_net
set taps {}
set wing_taps {}
set sram_taps {}
foreach side {west east} pair {{0 1} {2 3}} direction {-1 1} wing {0 1} {
  set branch_x [expr {([lindex $pin_x [lindex $pair 0]] + [lindex $pin_x [lindex $pair 1]]) / 2}]
  set arm_net [new_net core_clk_arm_$side]
  clock_buffer core_clk_arm_$side $trunk_master [expr {$centre_x + 2.0 * $direction}] \
    [expr {$corridor_y + 0.27}] $centre_net $arm_net
  set repeater_net [new_net core_clk_repeat_$side]
  clock_buffer core_clk_repeat_$side $trunk_master [expr {($centre_x + $branch_x) / 2}] $corridor_y \
    $arm_net $repeater_net
  set branch_net [new_net core_clk_$side]
  clock_buffer core_clk_$side $trunk_master $branch_x $corridor_y $repeater_net $branch_net
  foreach p $pair offset {-1 1} {
    set x [lindex $pin_x $p]
    set partition_arm_net [new_net core_clk_arm$p]
    clock_buffer core_clk_arm$p $trunk_master [expr {$branch_x + 2.0 * $offset}] \
      [expr {$corridor_y + 0.27}] $branch_net $partition_arm_net
    set partition_net [new_net core_clk_port$p]
    clock_buffer core_clk_port$p $trunk_master $x $corridor_y $partition_arm_net $partition_net
    [[$block findInst u_port$p] findITerm core_clk] connect $partition_net
    # The column tap hangs on the branch net, a stage ahead of the
    # partition pin, and gets delay buffers below. On the partition arm,
    # columns 1 and 2, which hold the egress buffer and the middle control,
    # came 28 ps late (second wings trial).
    set tap_net [new_net core_clk_tap$p]
    clock_buffer core_clk_tap$p $trunk_master [expr {$x + 2.0}] [expr {$corridor_y + 0.27}] \
      $branch_net $tap_net
    lappend taps $tap_net
  }

  # Wing arm
  set x [lindex $wing_x $wing]
  set net [new_net core_clk_wing_arm$wing]
  clock_buffer core_clk_wing_arm$wing $trunk_master [expr {$centre_x + 4.0 * $direction}] \
    [expr {$corridor_y + 0.54}] $centre_net $net
  foreach third {1 2} {
    set repeater_x [expr {$centre_x + ($x - $centre_x) * $third / 3.0}]
    set next [new_net core_clk_wing_repeat${wing}_$third]
    clock_buffer core_clk_wing_repeat${wing}_$third $trunk_master $repeater_x [expr {$corridor_y + 0.54}] \
      $net $next
    set net $next
  }
  set wing_net [new_net core_clk_wing$wing]
  clock_buffer core_clk_wing$wing $trunk_master $x $wing_y $net $wing_net
  set wing_feed $net
  set tap_net [new_net core_clk_wing_tap$wing]
  clock_buffer core_clk_wing_tap$wing $trunk_master [expr {$x - 2.0}] [expr {$wing_y + 0.27}] \
    $wing_net $tap_net
  lappend wing_taps $tap_net
  # The SRAM tap is fed a stage earlier than the flop tap, since its pins
  # must come ahead of the flops and its own buffers add two stages.
  set sram_net [new_net core_clk_sram$wing]
  clock_buffer core_clk_sram$wing $trunk_master [expr {$x + 2.0}] [expr {$wing_y + 0.27}] \
    $wing_feed $sram_net
  lappend sram_taps $sram_net
}

# COLUMN AND WING TAPS
# Each core_clk flop of the top goes to the tap of the column it stands in,
# split at the middles between the partition pins, or to its wing's tap
# outside the row. Columns 4 and 5 are the west and east wings.
proc flop_column {x} {
  if {$x < $::row_x0} {
    return 4
  }
  if {$x > $::row_x1} {
    return 5
  }
  set column 0
  foreach bound $::bounds {
    if {$x > $bound} {
      incr column
    }
  }
  return $column
}
set column_flops {}
set bounds [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] $centre_x \
  [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]]
set all_taps [concat $taps $wing_taps]
foreach iterm [$core_clk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [$block findInst core_clk_root]} {
    continue
  }
  set column [flop_column [microns [lindex [$inst getLocation] 0]]]
  $iterm disconnect
  $iterm connect [lindex $all_taps $column]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend column_flops $column $inst
  }
}
# SRAM CLOCK BUFFERS
# Each SRAM's two clock pins, 25 fF each, hang on a buffer of its own in the
# channel beside them, fed from the wing's SRAM tap. A tree built from the
# tap put them at 502 to 627 ps at SS on placement estimates, and one buffer
# for a channel's eight pins reached them with 276 ps of slew (first wings
# trials).
set wing_srams {}
set sram_pins {}
foreach {inst pin} $sram_clock_pins {
  dict lappend sram_pins $inst $pin
}
dict for {inst pins} $sram_pins {
  set box [$inst getBBox]
  set wing [expr {[microns [$box xMin]] < $row_x0 ? 0 : 1}]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] ok x y
  # The pins face the channel, east of an MY bank and west of an R0 bank.
  set x [expr {[microns $x] + ([$inst getOrient] eq "MY" ? 3.0 : -3.0)}]
  regexp {u_bank([0-9]+)\.} [$inst getName] -> bank
  set net [new_net core_clk_sram_bank$bank]
  clock_buffer core_clk_sram_bank$bank $trunk_master $x [microns $y] [lindex $sram_taps $wing] $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
    dict lappend wing_srams $wing "[$inst getName]/$pin"
  }
}
detailed_placement

# LEAF TREES
clock_tree_synthesis -clk_nets [concat [lmap net $all_taps {$net getName}] reg_clk] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRUNK AND TAP DELAYS
# The partition's own tree puts its flops about 145 ps after its core_clk pin
# at SS in flat timing (398 to 445 ps with the pins at 276 ps, run
# final_gamboge_idx_1; 170 was assumed before). Delay buffers after the root
# bring the partition pins to about 280 ps, and ahead of each column's tap so
# that the top's flops meet the partitions' flops at SS.
set partition_latency 145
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
set tap_names {core_clk_tap0 core_clk_tap1 core_clk_tap2 core_clk_tap3 core_clk_wing_tap0 core_clk_wing_tap1}
foreach column {0 1 2 3 4 5} tap $tap_names {
  if {![dict exists $column_flops $column]} {
    continue
  }
  set flops [dict get $column_flops $column]
  set delays 0
  while {[mean_clock_arrival_at $flops slow] < $target - 10 && $delays < 12} {
    insert_delay [$block findInst $tap] ${tap}_delay$delays
    incr delays
    estimate_parasitics -placement
  }
  puts [format "column %d: %d flops, %d tap delay buffers, flops at %.1f ps against %.1f (SS)" \
    $column [llength $flops] $delays [mean_clock_arrival_at $flops slow] $target]
}

# REORDER SRAM CLOCKS
# Each wing's SRAM clock pins must arrive about 50 ps ahead of the top's
# flops on the routed layout, which gives the SRAM inputs their hold margin
# with few buffers. Delay buffers after the SRAM tap come first, then the
# tap is sized down one step at a time. In release
# 1.0 the routed SRAM clocks came 20 to 24 ps earlier than their placement
# estimates in every column while the flops moved by -3 to +5 ps, so the
# lead is set to 30 ps here.
set sram_lead 30
set sram_masters {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
proc mean_pin_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set sram_target [expr {$target - $sram_lead}]
set sram_arrivals {}
foreach wing {0 1} {
  set pins [dict get $wing_srams $wing]
  set tap [$block findInst core_clk_sram$wing]
  set delays 0
  while {[mean_pin_arrival $pins slow] < $sram_target - 20 && $delays < 12} {
    insert_delay $tap core_clk_sram${wing}_delay$delays
    incr delays
    estimate_parasitics -placement
  }
  set sized {}
  foreach head [list $tap] {
    set step [lsearch -exact $sram_masters [[$head getMaster] getName]]
    while {$step >= 0 && $step < [llength $sram_masters] - 1} {
      set before [mean_pin_arrival $pins slow]
      if {$before >= $sram_target} {
        break
      }
      set was [[$head getMaster] getName]
      incr step
      $head swapMaster [[ord::get_db] findMaster [lindex $sram_masters $step]]
      estimate_parasitics -placement
      if {[mean_pin_arrival $pins slow] > $sram_target + 5} {
        $head swapMaster [[ord::get_db] findMaster $was]
        estimate_parasitics -placement
        break
      }
      lappend sized "[$head getName] [lindex $sram_masters $step]"
    }
  }
  foreach pin $pins {
    lappend sram_arrivals [clock_arrival $pin slow]
  }
  puts [format "wing %d: %d SRAM clock pins, %d delay buffers, at %.1f ps against %.1f (SS); %s" \
    $wing [llength $pins] $delays [mean_pin_arrival $pins slow] $sram_target \
    [expr {[llength $sized] ? [join $sized ", "] : "no sizing"}]]
}
puts [format "SRAM clock pins at %.1f to %.1f ps against %.1f (SS)" \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $sram_target]

# PLACEMENT OF THE NEW BUFFERS
# Supplies first, since global_connect passes over dont_touch cells.
global_connect
set_dont_touch [get_cells {core_clk_*}]
set clock_dont_touch $trunk_nets
detailed_placement
estimate_parasitics -placement
