# Clock pin moved to the west edge
# expect: pins

set term [$block findBTerm clk]
set old [lindex [$term getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
set y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer 0 [expr {$y - 200}] 720 [expr {$y + 200}]
$pin setPlacementStatus FIRM
