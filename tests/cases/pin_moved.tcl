read_db $env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# LANE 1 VALID TO THE SOUTH EDGE
set pin [lindex [[$block findBTerm rx_valid1] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set left [$box xMin]
set right [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $left [$die yMin] $right [expr {[$die yMin] + $height}]
puts "moved rx_valid1 to the south edge"
write_db $env(OUT)
