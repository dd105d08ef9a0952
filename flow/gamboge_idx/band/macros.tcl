set block [ord::get_db_block]
set macro_halo {2.0 1.08}

# PARTITIONS
# A row along the south edge, R0, 8 um apart and centred on the die, over
# the strip of port buffers. Each origin is on the 0.432 um grid that the
# sites (0.054 um) and the M5 tracks (0.048 um) share, so that the
# partition's pins lie on the top's tracks; off them the router finds no
# access to some.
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

# REORDER SRAMS
# Column p above partition p holds banks p, p + 4, p + 8 and p + 12 as two
# mirrored pairs, pin edges facing a logic channel between them, at the north
# of the band. Columns 0 and 1 keep their pairs to the west and columns 2 and
# 3 to the east, which leaves the band's middle to the horizontal buses.
set sram_width [microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set sram_channel 12.0
set pair_gap 6.0
set pair_width [expr {2 * $sram_width + $sram_channel}]
set group_width [expr {2 * $pair_width + $pair_gap}]
# The SRAM's M4 pins lie on the M4 tracks (0.048 um pitch) only when its
# origin does, so the row is set down onto the 2.16 um grid that both the
# tracks and the rows share.
set sram_y [expr {floor(([microns [[$block getCoreArea] yMax]] - $sram_height) / 2.16) * 2.16}]

proc place_sram {bank x orientation} {
  set name u_reorder_buffer.u_bank$bank.u_bank
  place_macro -macro_name $name -location [list $x $::sram_y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

for {set p 0} {$p < 4} {incr p} {
  set column_x [lindex $partition_x $p]
  set x [expr {$p < 2 ? $column_x : $column_x + $partition_width - $group_width}]
  foreach {west east} [list $p [expr {$p + 4}] [expr {$p + 8}] [expr {$p + 12}]] {
    place_sram $west $x MY
    place_sram $east [expr {$x + $sram_width + $sram_channel}] R0
    set x [expr {$x + $pair_width + $pair_gap}]
  }
}
