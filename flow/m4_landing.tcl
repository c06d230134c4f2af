# M4 LANDINGS OF THE GRID'S VIAS ON THE MACROS' RAILS
# The kit's abstract of fakeram7_64x256 draws its M4 supply rails 96 nm tall,
# and each via from M4 to M5 that the grid puts on a rail takes that height for
# its M4 shape. 96 nm is four times M4's minimum width of 24 nm, and the design
# rule manual forbids an even multiple at any length (M4.W.3). Each such via
# gets an M4 shape of its own length on the rail, as tall as the next width of
# the layer's width table (LEF58_WIDTHTABLE: 24, 120, 216 ... nm, each an odd
# multiple of the minimum), centred on the via. The shapes lie over the macros,
# whose obstruction covers M4, so no signal wire runs beside them, and they
# join only the supply net that the via already joins.
# Usage: LANDING_IN=IN.odb LANDING_OUT=STEM openroad -exit flow/m4_landing.tcl
read_db $env(LANDING_IN)
set block [ord::get_db_block]
set m4 [[$block getTech] findLayer M4]
if {[$m4 getDirection] ne "HORIZONTAL"} {
  error "M4 LANDING: M4 is not horizontal"
}
set min [$m4 getWidth]
set added 0
set heights {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set landings {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height % $min != 0 || ($height / $min) % 2 == 1} {
          continue
        }
        # The next odd multiple of the form 4k+1, as the width table lists.
        set k [expr {($height / $min + 2) / 4}]
        set tall [expr {$min * (4 * $k + 1)}]
        set middle [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        lappend landings [list [expr {$x + [$box xMin]}] [expr {$middle - $tall / 2}] \
                               [expr {$x + [$box xMax]}] [expr {$middle + $tall - $tall / 2}]]
        dict incr heights "$height to $tall"
      }
    }
    foreach landing $landings {
      odb::dbSBox_create $swire $m4 {*}$landing NONE
      incr added
    }
  }
}
dict for {change count} $heights {
  puts "M4 LANDING: $count vias from $change dbu"
}
puts "M4 LANDING: $added landings added"
write_db $env(LANDING_OUT).odb
write_def $env(LANDING_OUT).def
