# The first pin of lane 1 moved one pitch east in column 1, onto the next
# pin's place.
set bterm [[ord::get_db_block] findBTerm {sp_out_data[32]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 + 192}] $y0 [expr {$x1 + 192}] $y1
