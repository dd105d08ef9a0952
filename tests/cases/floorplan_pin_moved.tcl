# A receive data pin moved from the PHY edge to the north edge, which the
# floorplan check must refuse.
set bterm [[ord::get_db_block] findBTerm {rx_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [[ord::get_db_block] getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 1000 [expr {[$die yMax] - 288}] 1024 [$die yMax]
