# Reorder bank 5 turned to R180 on its planned corner, which faces its pins
# away from the group's channel.
set inst [[ord::get_db_block] findInst u_reorder_buffer.u_bank5.u_bank]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
