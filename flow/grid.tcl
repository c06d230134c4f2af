read_db $env(GRID_INPUT)

# The grid is drawn after the clock tree, so that a change to it reruns only
# the routing stages. Placement needs only the supply connections, which the
# floorplan stage sets up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set quarter [expr {($core_ux - $core_lx) / 4.0}]
set south_band 12.0

source [file dirname [info script]]/pdn.tcl
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $env(GRID_OUTPUT)
