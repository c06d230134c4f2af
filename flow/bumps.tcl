read_db $env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pitch 40.0          ;# between neighbouring bumps, either direction
set pad 16.0            ;# pad footprint, square
set step 4.0            ;# between source points along a strap

# BUMP FIELD
# The chip's field covers the die with VDD and VSS alternating in both
# directions, so each rail has one bump per 3,200 um2. The field is
# centred on the die, and the bump in its south-west corner is VDD.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]

# SOURCE POINTS
# Each bump feeds every M9 strap of its rail whose centre line runs under the
# pad, at points spaced along the strap. The table leaves in one write,
# because OpenROAD's console garbles long output that Tcl sends in chunks.
set table {}
foreach rail {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {(($row + $column) % 2 == 0) != ($rail eq "VDD")} continue
      set x [expr {$first_x + $column * $pitch}]
      set y [expr {$first_y + $row * $pitch}]
      set points {}
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap strap_x strap_ly strap_uy
        if {abs($strap_x - $x) > $pad / 2} continue
        for {set point_y [expr {$y - $pad / 2 + $step / 2}]} {$point_y < $y + $pad / 2} {set point_y [expr {$point_y + $step}]} {
          if {$point_y >= $strap_ly && $point_y <= $strap_uy} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
      if {![llength $points]} {
        error "no $rail strap on M9 under the bump at [format {%.2f %.2f} $x $y] um"
      }
      lappend lines "  [join $points {, }],  # [format {%.2f %.2f} $x $y]"
    }
  }
  lappend table "sources.$rail = \[" {*}$lines "\]"
}
fconfigure stdout -buffersize 1000000
puts [join $table "\n"]
flush stdout
