# Flops in snake order through strips of about strip_width um, each PHY row
# flop (row) taken in x order where the first strip reaches the south edge.
# The next strip then starts at the far end of the row, so that each PHY flop
# loads its output only with its neighbour's scan input.
proc scan_order {flops row strip_width} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set strips [expr {2 * max(1, round([microns [expr {$high - $low}]] / $strip_width / 2))}]
  set width [expr {($high - $low) / double($strips) + 1}]
  set buckets {}
  set row_entries {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$inst in $row} {
      lappend row_entries [list $inst $x]
    } else {
      dict lappend buckets [expr {int(($x - $low) / $width)}] [list $inst $y]
    }
  }
  set ordered {}
  set strip_order [list 0]
  for {set strip [expr {$strips - 1}]} {$strip > 0} {incr strip -1} {
    lappend strip_order $strip
  }
  set down 1
  foreach strip $strip_order {
    if {[dict exists $buckets $strip]} {
      foreach entry [lsort -real [expr {$down ? "-decreasing" : "-increasing"}] -index 1 [dict get $buckets $strip]] {
        lappend ordered [lindex $entry 0]
      }
    }
    if {$strip == 0} {
      foreach entry [lsort -real -increasing -index 1 $row_entries] {
        lappend ordered [lindex $entry 0]
      }
    }
    set down [expr {!$down}]
  }
  return $ordered
}

# A BUFx4 port buffer between a port's net and the chain, beside the pin.
proc scan_port_buffer {port input_net output_net name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# PHY ROWS
set block [ord::get_db_block]
set phy_row_flops {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == 0 && [$bterm getNet] ne "NULL"} {
    set flop [phy_flop [$bterm getName]]
    if {$flop ne ""} {
      lappend phy_row_flops $flop
    }
  }
}
# CHAINS
# One chain for each clock domain of scan_chains ({chain clock_port ...}),
# stitched by location, with a port buffer at each end.
set sync_first_stage {(^|\.)stage1(\[\d+\])?(\$\S*)?$}
set scan_report {}
foreach {chain clock} $scan_chains {
  set clock_net [[$block findBTerm $clock] getNet]
  set flops {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    }
  }
  set flops [scan_order $flops $phy_row_flops 12.0]

  # A chain may not end on a synchronizer's first stage, whose output would
  # then reach a port of the other domain's logic.
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [regexp $sync_first_stage [[lindex $flops $last] getName]]} {
    incr last -1
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  # SCAN IN
  set in_port "scan_in\[$chain\]"
  set in_net [[$block findBTerm $in_port] getNet]
  set chain_net [odb::dbNet_create $block scan_in_$chain]
  scan_port_buffer $in_port $in_net $chain_net scan_input$chain

  # FLOP TO FLOP
  # The chain leaves the PHY row through a buffer beside its last flop, so
  # that flop's output carries no longer wire than its neighbours'.
  set row_end ""
  foreach inst $flops {
    if {$inst in $phy_row_flops} {
      set row_end $inst
    }
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
    if {$inst eq $row_end} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_row_buffer$chain]
      set buffer_net [odb::dbNet_create $block scan_row$chain]
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $buffer_net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set chain_net $buffer_net
    }
  }

  # SCAN OUT
  # The RTL ties scan_out low until the chains are stitched.
  set out_port "scan_out\[$chain\]"
  set out_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  scan_port_buffer $out_port $chain_net $out_net scan_output$chain
  lappend scan_report [format "chain %d on %s: %d flops, first %s, last %s" $chain $clock \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts [join $scan_report "\n"]

# CHECK
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[[$inst findITerm SI] getNet] getName] eq "scan_en"} {
    error "scan flop [$inst getName] is on no chain"
  }
}
