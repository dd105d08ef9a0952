set block [ord::get_db_block]
set macro_halo {2.0 1.08}
# The 8 um channels between partitions keep 4 um of row inside the halos,
# which is dropped, so that no cell of the top stands between partitions.
set row_min_width 5.0

# PARTITIONS
# A row along the south edge, R0, 8 um apart and centred on the die, over
# the strip of port buffers. Each origin is on the 0.432 um grid that the
# sites (0.054 um) and the M5 tracks (0.048 um) share, so that the
# partition's pins lie on the top's tracks.
set partition_channel 8.0
set partition_width [microns [[[ord::get_db] findMaster idx_port] getWidth]]
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
set partition_x0 [expr {round(($width - $row_width) / 2 / 0.432) * 0.432}]
set partition_x {}
for {set p 0} {$p < 4} {incr p} {
  set x [expr {$partition_x0 + $p * ($partition_width + $partition_channel)}]
  place_macro -macro_name u_port$p -location [list $x $strip] -orientation R0 -exact
  [$block findInst u_port$p] setPlacementStatus LOCKED
  lappend partition_x $x
}
set row_centre [expr {$partition_x0 + $row_width / 2}]

# REORDER SRAMS
# Two bank groups in each wing, each group's four banks in two tiers facing
# one 10 um channel from both sides, so that its crossbar stage 2 and stage
# B registers stand beside the pins. The SRAM's pins are on its west edge in
# R0. West of the row, from the core edge: banks 0/8 (MY), channel, banks
# 4/12 (R0), banks 1/9 (MY) back to back with them, channel, banks 5/13
# (R0). The east wing is its mirror image about the row's centre, with
# groups 2 and 3 in place of 1 and 0.
set sram_width [microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set sram_height [microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set sram_channel 10.0
set core_x0 [microns [[$block getCoreArea] xMin]]
# Tiers on the 2.16 um grid that the M4 tracks and the rows share, so that
# the SRAMs' M4 pins lie on tracks
set tier_pitch [expr {ceil($sram_height / 2.16) * 2.16}]
set tier_y [list 2.16 [expr {2.16 + $tier_pitch}]]

proc place_sram {bank x y orientation} {
  set name u_reorder_buffer.u_bank$bank.u_bank
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

set west_columns [list \
  [list $core_x0 MY {0 8}] \
  [list [expr {$core_x0 + $sram_width + $sram_channel}] R0 {4 12}] \
  [list [expr {$core_x0 + 2 * $sram_width + $sram_channel}] MY {1 9}] \
  [list [expr {$core_x0 + 3 * $sram_width + 2 * $sram_channel}] R0 {5 13}]]
foreach column $west_columns {
  lassign $column x orientation banks
  set east_x [expr {2 * $row_centre - $x - $sram_width}]
  set east_orientation [expr {$orientation eq "MY" ? "R0" : "MY"}]
  foreach bank $banks y $tier_y {
    place_sram $bank $x $y $orientation
    # The mirror takes group g to 3 - g and puts y[2] on the other side
    # of the channel, in the same tier.
    set east_bank [expr {(3 - $bank % 4) + 4 * (1 - ($bank / 4) % 2) + 8 * ($bank / 8)}]
    place_sram $east_bank $east_x $y $east_orientation
  }
}

set wing_end [expr {$core_x0 + 4 * $sram_width + 2 * $sram_channel}]
if {$wing_end + [lindex $macro_halo 0] > $partition_x0} {
  error [format "west wing ends at %.3f um, the row starts at %.3f um" $wing_end $partition_x0]
}
