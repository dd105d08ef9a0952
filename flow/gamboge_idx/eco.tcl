# TOP-LEVEL ECO STEPS
# The ECO stage sources this file and calls eco_level_steps on the routed
# database with its extracted parasitics loaded, after the incremental global
# route has started and before its own repair_design and repair_timing.

# SPLITTING THE LOADS OF SLOW NETS
# On the extracted layout of run final_gamboge_idx_3 the 143 pins over the
# 320 ps slew limit at SS sat on a handful of select nets, most of them on
# one BUFx24 net with 150 loads in a box of 22 x 13 um whose routed wire took
# 263 ps to its farthest load (462 ps of slew); the read rotator's stage_b
# flops behind it missed setup by up to 40 ps. repair_design rebuffers on its
# own wire estimate, which finds that net fine, so it was left as it was.
# Here every net with a pin over the slew limit on the extracted parasitics
# and more than eco_split_loads loads gets its loads split into clusters by
# location, each behind a buffer of its own at the cluster's centre.
set eco_split_loads 16
set eco_split_buffer BUFx4f_ASAP7_75t_L

# SRAM CLOCKS
# The clock tree stage sets the SRAM clock lead of about 50 ps ahead of the
# flops, and the ECO only reports it on the extracted parasitics. Sizing the
# heads of the SRAM trees here, as release 1.0 did, changed the clock tree
# after routing.

# The cells that these steps insert are kept from the repair that follows,
# which times their new nets without wires and would take them out again.
# FAST DRIVERS
# After two rounds one pin of the top stayed at 320.3 ps, on a net with too
# few loads to split, where repair_design found nothing on its estimate.
# Repair with a 20% slew margin added 118 buffers and the detailed placer
# then crashed (signal 11, final_gamboge_idx_5). The driver of each net that
# still has a pin over the limit takes the SLVT cell of the same size
# instead, which keeps its footprint, pins and routing.
proc eco_fast_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach name [eco_slow_nets] {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL" || [eco_on_clock [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast]} {
      continue
    }
    set fast_master [$db findMaster $fast]
    if {$fast_master ne "NULL"} {
      $inst swapMaster $fast_master
      puts "eco: [$inst getName] $master -> $fast for the slew of net $name"
    }
  }
}

# MIDWAY BUFFERS
# A net that is still over the limit with its SLVT driver is a long wire:
# in the clean make signoff of run clean_build_3, three single-load nets of
# placement's buffer chains ran 110 to 129 um along the corridor and ended
# at 324 to 343 ps with BUFx2 and BUFx3 drivers. Such a net with at most
# eco_split_loads loads gets a buffer half way between its driver and the
# centre of its loads.
# They take no placement padding: padded, they stopped the detailed placer
# with signal 11 in its padding check (run clean_build_3_eco, and in a
# probe with nothing but these four buffers padded), which the same
# buffers without padding passed.
set eco_unpadded {eco_mid*}

proc eco_midway_buffers {max_loads buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach name [eco_slow_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [eco_on_clock [[$driver getInst] getName]]} {
      continue
    }
    set pins {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {![llength $pins] || [llength $pins] > $max_loads} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set x [expr {($dx + $sx / [llength $pins]) / 2}]
    set y [expr {($dy + $sy / [llength $pins]) / 2}]
    set index [incr ::eco_split_index]
    insert_buffer -buffer_cell $buffer -net $name -load_pins [get_pins $pins] \
      -location [list [microns $x] [microns $y]] -buffer_name eco_mid$index -net_name eco_mid_net$index
    puts "eco: net $name, buffer half way to its [llength $pins] loads at ([microns $x], [microns $y]) um"
    incr count
  }
  puts "eco: $count midway buffers"
}

# The wings outline sets the SRAM clock lead in the clock tree stage, and
# the ECO only reports it.
proc eco_sram_lead_report {} {
  set block [ord::get_db_block]
  set flops {}
  foreach name {core_clk_tap0 core_clk_tap1 core_clk_tap2 core_clk_tap3 core_clk_wing_tap0 core_clk_wing_tap1} {
    set flops [concat $flops [eco_tree_pins [[[$block findInst $name] findITerm Y] getNet] 0]]
  }
  set flop_mean [eco_mean_arrival $flops slow]
  foreach wing {0 1} {
    set srams [eco_tree_pins [[[$block findInst core_clk_sram$wing] findITerm Y] getNet] 1]
    set mean [eco_mean_arrival $srams slow]
    puts [format "eco: wing %d SRAM clocks at %.1f ps, %.1f ps ahead of the top's flops (%.1f, SS), clock tree left as built" \
      $wing $mean [expr {$flop_mean - $mean}] $flop_mean]
  }
}

proc eco_level_steps {} {
  if {$::env(OUTLINE) eq "band"} {
    eco_sram_lead_band
  } else {
    eco_sram_lead_report
  }
  eco_split_slow_nets $::eco_split_loads $::eco_split_buffer
  eco_fast_drivers
  eco_midway_buffers $::eco_split_loads $::eco_split_buffer
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Cells of the clock trees, which these steps leave to the clock stage: the
# trunk's and taps' core_clk_* buffers and the tree builder's clkbuf_* and
# clkload* cells, or any cell whose output net the timer takes as a clock.
proc eco_on_clock {name} {
  if {[string match core_clk_* $name] || [string match clkbuf_* $name] || [string match clkload* $name]
      || [string match *_clk_* $name] || [string match macro_clock_buffer* $name]} {
    return 1
  }
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Load pins of nets with a pin over the slew limit, from the report of the
# extracted design: {net {pin ...} ...}.
proc eco_slow_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "eco: no pin $name in the slew report"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
      dict set nets [$net getName] 1
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: slew report line not understood: $line"
    }
  }
  return [dict keys $nets]
}

proc eco_split_slow_nets {max_loads buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach name [eco_slow_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [eco_on_clock [[$driver getInst] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {[llength $loads] <= $max_loads} {
      continue
    }
    # Clusters by location: k-means from k slices in x.
    set k [expr {([llength $loads] + $max_loads - 1) / $max_loads}]
    set loads [lsort -integer -index 1 $loads]
    set centres {}
    for {set c 0} {$c < $k} {incr c} {
      set load [lindex $loads [expr {(2 * $c + 1) * [llength $loads] / (2 * $k)}]]
      lappend centres [lrange $load 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
      set groups [lrepeat $k {}]
      foreach load $loads {
        lassign $load pin x y
        set best 0
        set best_d ""
        for {set c 0} {$c < $k} {incr c} {
          lassign [lindex $centres $c] cx cy
          set d [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best_d eq "" || $d < $best_d} {
            set best $c
            set best_d $d
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $load]]
      }
      set centres {}
      foreach group $groups {
        if {![llength $group]} {
          lappend centres {0 0}
          continue
        }
        set sx 0
        set sy 0
        foreach load $group {
          set sx [expr {$sx + [lindex $load 1]}]
          set sy [expr {$sy + [lindex $load 2]}]
        }
        lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      }
    }
    set made 0
    for {set c 0} {$c < $k} {incr c} {
      set group [lindex $groups $c]
      if {![llength $group]} {
        continue
      }
      lassign [lindex $centres $c] cx cy
      set index [incr ::eco_split_index]
      insert_buffer -buffer_cell $buffer -net $name -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
        -location [list [microns $cx] [microns $cy]] -buffer_name eco_split$index -net_name eco_split_net$index
      incr made
    }
    puts "eco: net $name, [llength $loads] loads split behind $made buffers"
    incr count
  }
  puts "eco: $count slow nets split"
}
set eco_split_index 0

proc eco_mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins on the tree below a net: macro pins, or flop CLK pins.
proc eco_tree_pins {net macros} {
  set pins {}
  foreach tree_net [clock_tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$macros ? [$master isBlock] : ([string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc eco_sram_lead_band {} {
  set block [ord::get_db_block]
  for {set p 0} {$p < 4} {incr p} {
    set srams [eco_tree_pins [[[$block findInst core_clk_sram$p] findITerm Y] getNet] 1]
    set flops [eco_tree_pins [[[$block findInst core_clk_tap$p] findITerm Y] getNet] 0]
    if {![llength $srams] || ![llength $flops]} {
      error "eco: column $p has [llength $srams] SRAM clock pins and [llength $flops] flops"
    }
    set flop_mean [eco_mean_arrival $flops slow]
    set mean [eco_mean_arrival $srams slow]
    puts [format "eco: column %d SRAM clocks at %.1f ps, %.1f ps ahead of its flops (%.1f, SS), clock tree left as built" \
      $p $mean [expr {$flop_mean - $mean}] $flop_mean]
  }
}
