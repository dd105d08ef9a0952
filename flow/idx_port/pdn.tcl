# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Kit rails on M1 and M2, straps on M5 and M6. The M6 straps are the
# partition's supply pins, which the top's M7 straps cross. The M1 and M2
# rails are 0.018 um wide, about 28 ohm/um together: with M5 straps 5.4 um
# apart, a clock buffer at the end of a 4 um rail stub in an SRAM channel
# read 4.0 mV of drop (0.57%, run final_idx_port_3). At 2.7 um no cell is
# more than about 1.4 um from a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# M5 straps over each replay SRAM reach its M4 supply rails. Each SRAM draws
# about 6.5 mW, more than half of the partition, all through the vias where
# these straps meet the M6 pins: two straps of 0.12 um each at a 2.7 um pitch
# left 4.2 mV of drop at the SRAM and 4.6 mV at its clock buffer (0.65%
# against 0.5%, run final_idx_port_2). Straps of 1.8 times the width at half the
# pitch give each SRAM three times the crossings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.096 -pitch 1.35 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SRAM RAIL LANDINGS
# The deck's rule M4.W.3 forbids an M4 shape whose vertical width is an even
# multiple of the 24 nm minimum. pdngen lands the 0.216 um straps on the
# SRAMs' 96 nm M4 rails with via arrays whose M4 shape fills the rail, four
# times the minimum (146 markers in one window of the top, run
# final_gamboge_idx_1). Those vias get one row of cuts with M4 and M5 shapes
# 72 nm tall, inside the rail with 24 nm of enclosure above and below the cut.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m4_minimum [expr {round(0.024 * $dbu)}]
set landing [expr {3 * $m4_minimum}]
set landings 0
foreach via [$block getVias] {
  if {![$via hasParams] || [[[$via getViaParams] getBottomLayer] getName] ne "M4"} {
    continue
  }
  set height 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      set height [expr {[$box yMax] - [$box yMin]}]
    }
  }
  if {$height % (2 * $m4_minimum) != 0} {
    continue
  }
  set params [$via getViaParams]
  set enclosure [expr {($landing - [$params getYCutSize]) / 2}]
  $params setNumCutRows 1
  $params setYBottomEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $via setViaParams $params
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4" && [$box yMax] - [$box yMin] != $landing} {
      error "[$via getName] still lands [expr {[$box yMax] - [$box yMin]}] nm of M4"
    }
  }
  incr landings
}
puts "SRAM rail landings mended: $landings via masters"

# TOP ROUTING BAND
# A routing blockage over the whole width keeps the partition's signal and
# clock wiring out of the band. It is made after the grid, since pdngen
# leaves out the straps that a blockage covers.
lassign $top_band band_low band_high
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $top_band_layer] \
  0 [expr {round(($band_low - $top_band_guard) * $dbu)}] \
  [expr {round($::env(DIE_WIDTH) * $dbu)}] [expr {round(min($band_high + $top_band_guard, $::env(DIE_HEIGHT)) * $dbu)}]
