# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Kit rails on M1 and M2, M5 and M6 straps, then M7 straps and M8 and M9
# supply straps, which carry the bump current. With M8 and M9 straps 1.6 um
# wide at 21.6 um and M5 at 5.4 um, the north-edge input buffers, 38 um from
# the nearest VDD bump row, read 4.72% of drop on VDD and 3.54% on VSS
# against 2.5% (run final_gamboge_idx_1). On that layout, straps of 2.0 um
# (M8 and M9 top out at 2.0) at 5.4 um took VDD to 2.09%, and M5 at 2.7 um
# then to 1.73%. Denser M6 or M7 also helped but takes tracks from signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# The M6 straps line up with the partitions' M6 supply pins (their 0.513 um
# offset plus the partitions' 4.32 um from the die's edge), so that the
# band of M6 tracks that each partition leaves to the top runs on through
# the channels between partitions.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 4.833
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch break the deck's spacing, and so do V8 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# Only M7 runs over a partition; its straps land on the partition's M6
# supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells idx_port -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8}

# SRAM GRID
# M5 straps over each reorder SRAM reach its M4 supply rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
