# The register port's acknowledge moved to x = 8 um on the north edge, where
# the band outline had the register port.
set bterm [[ord::get_db_block] findBTerm csr_ack]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [[ord::get_db_block] getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 7992 [expr {[$die yMax] - 288}] 8016 [$die yMax]
