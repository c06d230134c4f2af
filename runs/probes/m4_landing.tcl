# M4 LANDINGS OF THE GRID'S VIAS ON THE MACROS' RAILS (tried and taken back)
# The timing ECO stage ran this as its last step at commit 4ba2b25. Sign-off,
# which reads the macros' LEF rails with the layout, then found M4.AUX.3 bends
# where the 120 nm landings meet the 96 nm rails, and M4 spacing markers where
# landings on a macro's edge rail reach out of the macro; runs/41_hold_avoid.rst.
# The kit's abstracts of fakeram7_64x256 and 64x21 draw their M4 supply rails 96 nm tall,
# and each via from M4 to M5 that the grid puts on a rail takes that height for
# its M4 shape. 96 nm is four times M4's minimum width of 24 nm, and the design
# rule manual forbids an even multiple at any length (M4.W.3). Each such via
# gets an M4 shape of its own length on the rail, as tall as the next width of
# the layer's width table (LEF58_WIDTHTABLE: 24, 120, 216 ... nm, each an odd
# multiple of the minimum), centred on the via. The shapes join only the supply
# net that the via already joins; on a rail at a macro's edge a landing reaches
# 12 nm out of the macro.
# Usage: LANDING_IN=IN.odb LANDING_OUT=STEM openroad -exit runs/probes/m4_landing.tcl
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
