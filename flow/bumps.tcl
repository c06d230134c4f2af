read_db $env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pitch 40.0          ;# between bumps of one rail
set pad 16.0            ;# pad footprint, square
set step 4.0            ;# between source points along a strap

# BUMP ROWS
# The VDD row lies at a quarter of the macro row's height and the VSS row at
# three quarters, each pattern centred on the core, with VSS half a pitch east
# of VDD.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set row_ly Inf
set row_uy -Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_ly [expr {min($row_ly, [$box yMin] / double($dbu))}]
    set row_uy [expr {max($row_uy, [$box yMax] / double($dbu))}]
  }
}
set row_height [expr {$row_uy - $row_ly}]
set bumps [expr {int(($core_ux - $core_lx - $pad - $pitch / 2) / $pitch) + 1}]
set first [expr {($core_lx + $core_ux) / 2 - (($bumps - 1) * $pitch + $pitch / 2) / 2}]
set rows [dict create \
  VDD [list $first [expr {$row_ly + $row_height / 4}]] \
  VSS [list [expr {$first + $pitch / 2}] [expr {$row_ly + 3 * $row_height / 4}]]]

# SOURCE POINTS
# Each bump feeds every M9 strap of its rail whose centre line runs under the
# pad, at points spaced along the strap.
puts "sources.VDD = \["
foreach rail {VDD VSS} {
  if {$rail eq "VSS"} {
    puts "\]"
    puts "sources.VSS = \["
  }
  lassign [dict get $rows $rail] bump_x bump_y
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
  for {set i 0} {$i < $bumps} {incr i} {
    set x [expr {$bump_x + $i * $pitch}]
    set points {}
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap strap_x strap_ly strap_uy
      if {abs($strap_x - $x) > $pad / 2} continue
      for {set y [expr {$bump_y - $pad / 2 + $step / 2}]} {$y < $bump_y + $pad / 2} {set y [expr {$y + $step}]} {
        if {$y >= $strap_ly && $y <= $strap_uy} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
    if {![llength $points]} {
      error "no $rail strap on M9 under the bump at [format %.1f $x] um"
    }
    lappend lines "  [join $points {, }],  # [format {%.2f %.2f} $x $bump_y]"
  }
  puts [join $lines "\n"]
}
puts "\]"
