# SHORT DOUBLED-RULE PIECES ON M6
# The deck forbids an M6 shape whose vertical edges are an even multiple of
# the minimum width (32 nm) long and less than 641 nm apart. A short M6 hop of
# a clock net of the doubled rule is such a shape, so each one gets a patch of
# its own width that runs it out to 704 nm, centred on it.
proc patch_short_m6_pieces {block} {
  set m6 [[$block getTech] findLayer M6]
  set patched 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set pieces {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
          continue
        }
        set width [expr {[$shape yMax] - [$shape yMin]}]
        set length [expr {[$shape xMax] - [$shape xMin]}]
        if {$width % 64 == 0 && $length < 641} {
          lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      set half_width [expr {($y1 - $y0) / 2}]
      set encoder [odb::dbWireEncoder]
      $encoder append $wire
      $encoder newPath $m6 ROUTED
      $encoder addPoint [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $encoder addRect -352 -$half_width 352 $half_width
      $encoder end
      puts "ECO M6 piece of [$net getName] from ($x0 $y0) to ($x1 $y1) patched"
      incr patched
    }
  }
  return $patched
}
