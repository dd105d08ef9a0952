# A 4 um wire of a signal net on the band's layer, across the middle of the
# band, which the band check must refuse.
set net ""
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] > 1 && [$candidate getWire] eq "NULL"} {
    set net $candidate
    break
  }
}
set y [expr {round(($band_low + $band_high) / 2.0 * $scale)}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {round(20 * $scale)}] $y
$encoder addPoint [expr {round(24 * $scale)}] $y
$encoder end
