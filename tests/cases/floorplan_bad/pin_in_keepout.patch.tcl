set bterm [$block findBTerm rpt_in_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {$width - 240}] [expr {$height - 3000}] $width [expr {$height - 2976}]
$pin setPlacementStatus PLACED
