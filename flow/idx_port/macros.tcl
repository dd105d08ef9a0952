# REPLAY SRAMS
# East half, pin edges (west, M4) facing the transmit logic. The last one
# stands against the core's east edge and each has a pin channel on its west
# side. They start about 12 um up, which leaves the framer's CRC and header
# logic between them and the launch rows. The SRAM's M4 pins lie on the M4
# tracks (0.048 um pitch) only when its origin does, and the router cannot
# reach some of them otherwise; 1.08 + 11.88 um is on both that grid and a
# row edge.
set sram_bottom 11.88
set sram_channel 10.0
set macro_halo {2.0 1.08}

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match *u_replay* [$inst getName]]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

set core [$block getCoreArea]
set x [microns [$core xMax]]
set y [expr {[microns [$core yMin]] + $sram_bottom}]
foreach name [lreverse $srams] {
  set inst [$block findInst $name]
  set x [expr {$x - [microns [[$inst getMaster] getWidth]]}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  set x [expr {$x - $sram_channel}]
}
