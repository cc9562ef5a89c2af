# tt_valid taken from the west edge to the north edge
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm tt_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 600000 [expr {[$die yMax] - 600}] 600200 [$die yMax]
