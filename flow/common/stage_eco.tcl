source flow/$::env(LEVEL)/setup.tcl
source flow/common/clock_procs.tcl

# TIMING ECO ON THE ROUTED DATABASE
# Extracted parasitics for each corner, then setup and hold repair where the
# routed design misses, with only the changed nets routed again. A level with
# no miss passes its database on unchanged.

# Extraction drops the router's patches from the database that it runs on,
# so the parasitics of the routed design come from a session of their own
# (ECO_STEP=extract), and the repair reads them.
# ROUTING AGAIN AFTER DRT-1231
# The router can stop on a pin without an access point on a net that the ECO
# did not touch (DRT-1231; at the top a scan flop's SE pin whose cell, net and
# neighbours were all unchanged, run final_gamboge_idx_2). The make recipe then
# adds the pin to eco_reroute.txt and runs this stage again: it starts from
# the repaired and globally routed database of the first attempt, and the
# wires of those pins' nets are destroyed too, so that the router reaches them
# afresh.
set reroute_file $out/eco_reroute.txt
set rerouting [expr {[file exists $reroute_file] && !([info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract")}]
if {$rerouting} {
  read_db $out/eco_groute.odb
} else {
  read_db $out/route.odb
}
# A level with a top routing band is extracted with the band filled by
# grounded wires on the top's tracks, the worst case that the top can route
# over it. The partition with the band filled read -0.8 ps of setup slack at
# SS where the empty band read +2.5 ps (run wings_attempt_4). The fill is
# taken out again at once and never reaches a written database.
proc extract_to {spef} {
  if {[info exists ::top_band]} {
    set fill [fill_top_band $::top_band_layer {*}$::top_band $::top_band_partition_y]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  if {[info exists fill]} {
    clear_top_band $fill
  }
}
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_to $out/eco_in.spef
  exit
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/common/settings.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
# As in the routing stage: the transmit lanes were matched to tx_clk at each
# corner with the tree, and repair leaves them alone.
set_false_path -to [get_ports -quiet tx_data*]

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

if {![info exists eco_hold_margin]} {
  set eco_hold_margin 5
}
# A second attempt's database holds the first attempt's new cells, which
# these parasitics lack: its figures before repair are the first attempt's,
# kept in eco_attempt1.log.
if {$rerouting} {
  set clean 0
} else {
  read_parasitics $out/eco_in.spef
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
  # Slew and capacitance against the Liberty limits at every corner: routing
  # made some nets longer than the global route's estimate (62 pins over the
  # 320 ps slew limit on the partition, run final_idx_port_3).
  set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew or capacitance misses (extracted)" \
    $setup_before $hold_before $electrical_before]
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
  set clean [expr {$setup_before >= $setup_margin && $hold_before >= $eco_hold_margin && $electrical_before == 0}]
}

if {$rerouting} {
  set block [ord::get_db_block]
  set top_layer $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set file [open $reroute_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: net [$net getName] of $pin routed again"
  }
  close $file
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
} elseif {$clean} {
  puts "eco: nothing to repair"
} else {
  set block [ord::get_db_block]
  set placed [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers

  # Layers as in the routing stage. A call of pin_access here made the router
  # start again on every net (29,644 violations after its first pass, about
  # as many as in the first routing; run final_gamboge_idx_2).
  set top_layer $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  if {[file exists flow/$::env(LEVEL)/route.tcl]} {
    source flow/$::env(LEVEL)/route.tcl
  }
  if {[info exists route_layer_adjustments]} {
    foreach {layers adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
  } else {
    set_global_routing_layer_adjustment M2-$top_layer 0.25
  }
  global_route -start_incremental
  # A level's own steps come first (flow/LEVEL/eco.tcl), so that the repair
  # below times their result.
  if {[file exists flow/$::env(LEVEL)/eco.tcl]} {
    source flow/$::env(LEVEL)/eco.tcl
    eco_level_steps
  }
  if {$electrical_before > 0} {
    repair_design
  }
  # Setup is repaired by sizing and threshold swaps alone. Once every net
  # has its wire, repair_timing builds the tree of a net it would rebuffer
  # from the global router's routes, and the router of this session holds
  # none, since the incremental route loads no guides from the database. The
  # first such net then stops the repair with RSZ-0074 ("found route to 1
  # pins"), as in the top's second round of run rebuild_band_1.
  # A round with a margin repairs up to it also where it starts without a
  # miss, because flat timing read 4.5 ps less than the partition views on a
  # path out of u_port0 (run clean_build_1).
  if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $eco_hold_margin

  # Cells that kept their size and place stay where they are, and new cells
  # and cells that a level's steps moved keep a site clear on each side, so
  # that the rows the router saw keep their pin access.
  set held {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend changed $name
    } elseif {[dict get $placed $name] ne [$inst getLocation]} {
      lappend changed $name
    } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  # A level may name cells that take no padding (eco_unpadded, patterns).
  if {![info exists eco_unpadded]} {
    set eco_unpadded {}
  }
  set padded {}
  foreach name $changed {
    set match 0
    foreach pattern $eco_unpadded {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      lappend padded $name
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  detailed_placement
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  write_db $out/eco_placed.odb

  # Wires of every net on a new or moved cell are routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  write_db $out/eco_groute.odb
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
}
write_db $out/eco.odb

# The repaired design, extracted again once it is written
if {!$clean} {
  extract_to $out/eco_out.spef
  read_parasitics $out/eco_out.spef
  puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps, %d slew or capacitance misses (extracted)" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}
