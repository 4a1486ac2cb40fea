# Expect: pin_sides. A CW request input is moved from the west edge to the east edge.
set block [ord::get_db_block]
set shape [lindex [[lindex [[$block findBTerm cw_req_in_valid] getBPins] 0] getBoxes] 0]
set die [$block getDieArea]
set width [expr {[$shape xMax] - [$shape xMin]}]
set pin [lindex [[$block findBTerm cw_req_in_valid] getBPins] 0]
set layer [$shape getTechLayer]
set y0 [$shape yMin]
set y1 [$shape yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm cw_req_in_valid]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
$pin setPlacementStatus FIRM
