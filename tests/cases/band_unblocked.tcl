# The partition's routing blockage over the band removed, which the band
# check must refuse.
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
