# The lowest M6 VDD strap between u_port0 and u_port1 moved up by 0.08 um,
# off the partition pin that it continues.
set block [ord::get_db_block]
set west [[$block findInst u_port0] getBBox]
set east [[$block findInst u_port1] getBBox]
set layer [[ord::get_db_tech] findLayer M6]
set lowest ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox xMin] < [$east xMin] && [$sbox xMax] > [$west xMax]
      && [$sbox yMin] >= [$west yMin] && ($lowest eq "" || [$sbox yMin] < [lindex $lowest 2])} {
      set lowest [list $swire $sbox [$sbox yMin]]
    }
  }
}
lassign $lowest swire sbox
lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
odb::dbSBox_destroy $sbox
odb::dbSBox_create $swire $layer $x0 [expr {$y0 + 80}] $x1 [expr {$y1 + 80}] STRIPE
