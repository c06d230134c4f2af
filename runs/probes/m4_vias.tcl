# Counts the grid's vias by net and by the size of their M4 shape, in dbu
# (runs/41_hold_avoid.rst).
#   ODB=build/flow/6_eco.odb openroad -no_init -no_splash -exit runs/probes/m4_vias.tcl
read_db $env(ODB)
set block [ord::get_db_block]
set m4 [[$block getTech] findLayer M4]
set sizes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4} {
          dict incr sizes "[$net getName] [expr {[$box yMax] - [$box yMin]}] x [expr {[$box xMax] - [$box xMin]}]"
        }
      }
    }
  }
}
dict for {size count} $sizes {
  puts "M4 VIAS $size: $count"
}
