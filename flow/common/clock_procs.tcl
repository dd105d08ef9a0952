# Rising clock arrival at a pin or port, in ps, at one corner (min or max
# side), of one clock or any.
proc clock_arrival {name corner {side max} {only ""}} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin or port $name"
  }
  sta::worst_slack_cmd max
  set best ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key clock key_corner edge
    if {$key_corner eq $corner && $edge eq "rise" && ($only eq "" || $only eq $clock)} {
      set best [expr {$best eq "" ? $time : ($side eq "max" ? max($best, $time) : min($best, $time))}]
    }
  }
  if {$best eq ""} {
    error "no clock arrives at $name"
  }
  return [expr {$best * 1e12}]
}

# Data arrival at a port or pin, in ps, at one corner (min or max side).
proc data_arrival {name corner side} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin or port $name"
  }
  sta::worst_slack_cmd max
  set best ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} {
        continue
      }
      set time [$path arrival]
      set best [expr {$best eq "" ? $time : ($side eq "max" ? max($best, $time) : min($best, $time))}]
    }
    $paths finish
  }
  return [expr {$best * 1e12}]
}

# The instance pins on a clock's nets, tree buffers followed down from the
# root net: {net_name {driver_instance ...}}.
proc clock_tree_nets {root_net} {
  set found [list $root_net]
  set nets {}
  while {[llength $found]} {
    set net [lindex $found 0]
    set found [lrange $found 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match {*BUF*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend found $out
        }
      }
    }
  }
  return $nets
}

# Macro clock pins of a master, taken off their nets: {instance pin ...}.
proc detach_clock_pins {master_name pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach name $pin_names {
      [$inst findITerm $name] disconnect
      lappend detached $inst $name
    }
  }
  return $detached
}

# Hangs the detached clock pins of each macro on a buffer of its own beside
# them, since the pins' load would slow the tree they join. The buffer's
# input goes to the tree net, within reach in um, whose driver arrives at SS
# closest to the target less the buffer's delay (ps).
proc hang_clock_pins {detached root_net target reach {buffer_delay 25}} {
  set block [ord::get_db_block]
  set candidates {}
  foreach net [clock_tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        lappend candidates $net [lindex [$driver getLocation] 0] [lindex [$driver getLocation] 1] \
          [clock_arrival [$driver getName]/[[$iterm getMTerm] getName] slow]
      }
    }
  }
  set macros {}
  foreach {inst pin} $detached {
    dict lappend macros $inst $pin
  }
  set hung {}
  set index 0
  dict for {inst pins} $macros {
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] ok x y
    set box [$inst getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set best ""
    foreach {net net_x net_y arrival} $candidates {
      set distance [microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs($arrival + $buffer_delay - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "no clock net within $reach um of [$inst getName]"
    }
    while {[$block findInst macro_clock_buffer$index] ne "NULL"} {
      incr index
    }
    set name macro_clock_buffer$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block macro_clock$index]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      [$inst findITerm $pin] connect $output
    }
    $buffer setLocation [expr {$x + $side * [dbu 3.0]}] $y
    $buffer setPlacementStatus PLACED
    lappend hung "[$inst getName] on [$best getName] through $name"
    incr index
  }
  return $hung
}

# Mean rising clock arrival at the flops, in ps.
proc mean_clock_arrival_at {flops corner} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [clock_arrival [$flop getName]/CLK $corner]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# The capture or launch flop of a PHY port, through its port buffer: the
# flop whose D is on the buffer's other net, or whose QN drives the inverter
# on it. Once the chains are stitched a launch flop's output also reaches a
# neighbour's SI.
proc phy_flop {port} {
  set buffer [port_cell $port BUF*]
  if {$buffer eq ""} {
    return ""
  }
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getBTerms] ne ""} {
      continue
    }
    return [net_flop $net]
  }
  return ""
}
