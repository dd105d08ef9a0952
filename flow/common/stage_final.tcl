source flow/$::env(LEVEL)/setup.tcl
source flow/common/clock_procs.tcl

# DATABASE AND CONSTRAINTS
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/common/settings.tcl
set_propagated_clock [all_clocks]

# FILL
# Every free site gets a filler, and the taps stay. Decaps are left out
# because their metal, placed after routing, can break spacing to wires.
# Each threshold voltage has its own fillers, which keep its implant.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
# global_connect passes over cells marked dont_touch, among them the buffers
# that a level's ECO steps insert; their supply pins are tied here to the
# supply nets by pin name (86 pins of run final_gamboge_idx_4 were left on no
# net). A level whose cells are all connected is left as it was.
set tied 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "final: no $type net $name for [$inst getName]/$name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
    incr tied
  }
}
puts "final: $tied supply pins tied after global_connect"
check_placement -verbose

# DATABASE, NETLIST AND DEF
# Written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, read for both corners. The
# abstract's timing views come from these parasitics, so a level with a top
# routing band is extracted with it filled, as in the timing ECO. The fill
# is added only after the database, DEF and netlist are written.
if {[info exists top_band]} {
  set fill [fill_top_band $top_band_layer {*}$top_band $top_band_partition_y]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/final.spef
if {[info exists fill]} {
  clear_top_band $fill
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
# With both corners loaded OpenSTA times a forwarded clock with the other
# corner's latency, so the transmit lanes are left to the clock report,
# which judges them from each corner's own arrivals.
set_false_path -to [get_ports -quiet tx_data*]
set stage final
source flow/common/reports.tcl
source flow/common/clock_reports.tcl
report_checks -path_delay min -corner fast -format end -group_path_count 20 > $out/final_hold.txt
report_worst_slack -min -digits 1
