# tt_valid moved 4.8 um north along the west edge
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm tt_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$block micronsToDbu 4.8]
set shape [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape
