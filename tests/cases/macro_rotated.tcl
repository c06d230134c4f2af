read_db $env(IN)
set block [ord::get_db_block]

# FIRST PAYLOAD MACRO TURNED IN PLACE
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set macro $inst
    break
  }
}
set box [$macro getBBox]
set left [$box xMin]
set bottom [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation $left $bottom
$macro setPlacementStatus FIRM
puts "turned [$macro getName] to R180"
write_db $env(OUT)
