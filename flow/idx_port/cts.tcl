# SCAN CHAINS
set scan_chains {0 core_clk 1 rx_clk}
source flow/common/scan_stitch.tcl
detailed_placement

set block [ord::get_db_block]

# MACRO CLOCK PINS AND THE FORWARDED CLOCK'S GATE
# The tree builder would give the replay SRAMs and the gate a tree of their
# own. Both are left out of the build and joined to the tree after it.
set sram_clock_pins [detach_clock_pins fakeregfile_64x64 {wclk rclk}]
set gate [$block findInst u_tx_clock_gate]
unset_dont_touch [get_cells u_tx_clock_gate]
[$gate findITerm CLK] disconnect

# RX_CLK CAPTURE SPINE
# One buffer for each lane of 16 capture flops, centred over the lane in the
# row above them, all driven by one spine buffer over rx_clk's pin. The rest
# of rx_clk gets a tree of its own from a second buffer beside it.
set rx_net [[$block findBTerm rx_clk] getNet]
set rx_box [lindex [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBoxes] 0]
set rx_x [microns [expr {([$rx_box xMin] + [$rx_box xMax]) / 2}]]
set spine_row 9
proc clock_buffer {name master x row input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] + ([dbu $x] - [[$inst getMaster] getWidth] / 2 - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $left [expr {[$core yMin] + $row * [$site getHeight]}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set spine_net [odb::dbNet_create $block rx_clk_spine]
set spine_nets [list rx_clk_spine]
for {set lane 0} {$lane < 10} {incr lane} {
  set lane_net [odb::dbNet_create $block rx_clk_lane$lane]
  lappend spine_nets rx_clk_lane$lane
  set xs {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    set flop [phy_flop "rx_data\[$bit\]"]
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $lane_net
    lappend xs [microns [lindex [$flop getLocation] 0]]
  }
  set lane_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 + 0.5}]
  clock_buffer rx_lane_buffer$lane BUFx6f_ASAP7_75t_L $lane_x $spine_row $spine_net $lane_net
}
set rx_tree_net [odb::dbNet_create $block rx_clk_tree]
foreach iterm [$rx_net getITerms] {
  $iterm disconnect
  $iterm connect $rx_tree_net
}
set spine_source [odb::dbNet_create $block rx_clk_spine_source]
lappend spine_nets rx_clk_spine_source
clock_buffer rx_spine_buffer BUFx12f_ASAP7_75t_L $rx_x [expr {$spine_row + 1}] $spine_source $spine_net
clock_buffer rx_tree_buffer BUFx12f_ASAP7_75t_L [expr {$rx_x + 3.0}] [expr {$spine_row + 1}] $rx_net $rx_tree_net

# The spine's delay, built later, goes between rx_clk and rx_clk_spine_source.
clock_buffer rx_spine_delay0 BUFx4f_ASAP7_75t_L $rx_x [expr {$spine_row + 2}] $rx_net $spine_source
detailed_placement

# TREES
clock_tree_synthesis -clk_nets [list core_clk rx_clk_tree] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPINE DELAY
# The capture flops are brought to 40 to 60 ps ahead of the rest of rx_clk at
# SS on placement estimates (a step is about 20 ps). Any later, and scan
# shift, which gives rx_data no hold budget at the mean clock arrival, misses
# hold at the capture flops, where no buffer may go: at 30 ps ahead on those
# estimates the row was 12 to 18 ps ahead at FF after extraction, and shift
# hold missed by 0.5 ps (run final_idx_port_2). Much earlier, and the paths
# from capture into deskew need many hold buffers. Each step adds one more
# buffer ahead of the spine.
set capture_flops {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend capture_flops [phy_flop "rx_data\[$bit\]"]
}
set rx_tree_flops {}
foreach pin [all_registers -clock_pins -clock [get_clocks rx_clk]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $capture_flops} {
    lappend rx_tree_flops $inst
  }
}
set rx_tree_mean [mean_clock_arrival_at $rx_tree_flops slow]
set delays 1
while {[mean_clock_arrival_at $capture_flops slow] < $rx_tree_mean - 60 && $delays < 10} {
  set first [$block findInst rx_spine_delay[expr {$delays - 1}]]
  set net [odb::dbNet_create $block rx_clk_spine_delay$delays]
  lappend spine_nets rx_clk_spine_delay$delays
  [$first findITerm A] disconnect
  [$first findITerm A] connect $net
  clock_buffer rx_spine_delay$delays BUFx4f_ASAP7_75t_L $rx_x [expr {$spine_row + 2 + $delays % 3}] $rx_net $net
  incr delays
  estimate_parasitics -placement
}
puts [format "rx_clk spine: %d delay buffers, capture flops at %.1f ps, the rest at %.1f ps (SS)" \
  $delays [mean_clock_arrival_at $capture_flops slow] $rx_tree_mean]

# REPLAY SRAM CLOCKS
# Each SRAM's clock pins are hung on the core_clk tree where they arrive
# about 50 ps ahead of the flops, which gives the SRAM inputs their hold
# margin. This comes before the forwarded clock is matched, since it loads
# the tree.
set core_flops {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend core_flops $inst
  }
}
set core_mean [mean_clock_arrival_at $core_flops slow]
puts [join [hang_clock_pins $sram_clock_pins [[$block findBTerm core_clk] getNet] [expr {$core_mean - 50}] 40] "\n"]

estimate_parasitics -placement

# FORWARDED CLOCK'S GATE
# The gate's clock joins the leaf net of the nearest launch flop.
set launch_flops {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend launch_flops [phy_flop "tx_data\[$bit\]"]
}
lassign [$gate getLocation] gate_x gate_y
set nearest ""
foreach flop $launch_flops {
  lassign [$flop getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $flop
    set nearest_distance $distance
  }
}
set launch_leaf [[$nearest findITerm CLK] getNet]
[$gate findITerm CLK] connect $launch_leaf
puts "u_tx_clock_gate on [$launch_leaf getName], beside [$nearest getName]"

# MATCHED DELAY
source flow/idx_port/clock_checks.tcl
# The delay after the gate makes up for the launch flop's clock-to-output and
# the difference between the port buffers. With both corners loaded, OpenSTA
# times a generated clock with the other corner's latency, so each candidate
# is judged here from arrivals, relative to the clock pins of the flops and of
# the gate, which stands in for the common-path credit. The candidate with the
# best worst margin at SS and FF is kept.
set clock_port_buffer [[lindex [[[$block findBTerm tx_clk] getNet] getITerms] 0] getInst]
set gate_net [[$gate findITerm GCLK] getNet]
set candidates {}
foreach first {{} HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
  for {set buffers 0} {$buffers <= ($first eq "" ? 7 : 3)} {incr buffers} {
    lappend candidates [concat $first [lrepeat $buffers BUFx2_ASAP7_75t_R]]
  }
}

proc build_delay {cells gate_net port_buffer x y} {
  set block [ord::get_db_block]
  set input $gate_net
  set index 0
  foreach master $cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] tx_clock_delay$index]
    set output [odb::dbNet_create $block tx_clock_delay${index}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set input $output
    incr index
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $input
}

proc remove_delay {gate_net port_buffer} {
  set block [ord::get_db_block]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $gate_net
  for {set index 0} {[$block findInst tx_clock_delay$index] ne "NULL"} {incr index} {
    odb::dbInst_destroy [$block findInst tx_clock_delay$index]
    odb::dbNet_destroy [$block findNet tx_clock_delay${index}_net]
  }
}

lassign [$gate getLocation] gate_x gate_y
set clock_output [$clock_port_buffer getName]/Y
set best ""
foreach cells $candidates {
  build_delay $cells $gate_net $clock_port_buffer $gate_x $gate_y
  estimate_parasitics -placement
  set margins [concat [transmit_margins $launch_flops $gate $clock_output slow] \
    [transmit_margins $launch_flops $gate $clock_output fast]]
  set worst [tcl::mathfunc::min {*}$margins]
  puts [format "tx_clk delay {%s}: setup and hold margins %.1f %.1f at SS, %.1f %.1f at FF" $cells {*}$margins]
  if {$best eq "" || $worst > $best_worst} {
    set best $cells
    set best_worst $worst
    set best_margins $margins
  }
  remove_delay $gate_net $clock_port_buffer
}
build_delay $best $gate_net $clock_port_buffer $gate_x $gate_y
puts [format "tx_clk delay {%s} kept: setup and hold margins %.1f %.1f at SS, %.1f %.1f at FF" $best {*}$best_margins]
foreach flop $launch_flops {
  [[$flop findITerm QN] getNet] setDoNotTouch 1
}

# PLACEMENT OF THE NEW BUFFERS
# Supplies first, since global_connect passes over dont_touch cells.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 9]"
}
puts "supply pins: every cell on VDD and VSS"
set_dont_touch [get_cells -quiet {rx_spine_* rx_lane_buffer* rx_tree_buffer macro_clock_buffer* tx_clock_delay*}]
set clock_dont_touch [concat $spine_nets tx_clock_delay* macro_clock*]
detailed_placement
estimate_parasitics -placement
