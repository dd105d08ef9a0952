source flow/$::env(LEVEL)/setup.tcl
source flow/common/clock_procs.tcl

# SCAN SHIFT HOLD
# The shift constraints time some inputs against a later reference than the
# functional ones. At the top, the partitions' rx_data pins take the capture
# row's clock as reference, about 135 ps inside the partition, while the top
# pins reach them through one buffer: shift hold missed by 67.8 ps at SS on
# every rx_data input (run final_gamboge_idx_1). This session repairs hold
# with the shift constraints on the built tree, and the later stages repair
# the functional mode only, so the margin covers routing.
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source flow/common/settings.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_false_path -to [get_ports -quiet tx_data*]

# Paths between registers have the same clocks in both modes and got their
# hold repair with the functional constraints, which leave scan_en free. Only
# paths from the inputs are repaired here.
set_false_path -hold -from [all_registers]
estimate_parasitics -placement

proc shift_hold {when} {
  puts [format "shift hold: %s, WNS %.1f ps, %d endpoints missing" $when \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}
shift_hold before
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
shift_hold after
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $out/cts_shift_hold.txt

write_db $out/cts.odb
