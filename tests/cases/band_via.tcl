# A signal net's M5 wire through the band, with a via up to the band's
# layer half way. M5 may cross the band and the via may not, so the band
# check must refuse the via alone.
set net ""
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] > 1 && [$candidate getWire] eq "NULL"} {
    set net $candidate
    break
  }
}
set tech [ord::get_db_tech]
set x [expr {round(30.024 * $scale)}]
set y [expr {round(($band_low + $band_high) / 2.0 * $scale)}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x [expr {round(($band_low - 2.0) * $scale)}]
$encoder addPoint $x [expr {round(($band_high + 0.5) * $scale)}]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA56]
$encoder end
