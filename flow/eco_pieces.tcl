# M6 SHAPES AND ROOM

# M6 rectangles of every net but one's own, as {net xMin yMin xMax yMax}:
# wire segments, the M6 ends of vias, and special wires.
proc m6_shapes {block m6} {
  set shapes {}
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            if {$via eq "NULL" || ([$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6)} {
              continue
            }
          } elseif {[$shape getTechLayer] ne $m6} {
            continue
          }
          lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {$via eq "NULL" || ([$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6)} {
            continue
          }
        } elseif {[$box getTechLayer] ne $m6} {
          continue
        }
        lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The first net other than own whose M6 shape comes within 64 nm of the box.
# A patch closer than that would short or crowd the other net.
proc m6_neighbour {shapes own x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape name sx0 sy0 sx1 sy1
    if {$name ne $own && $sx0 < $x1 + 64 && $sx1 > $x0 - 64 && $sy0 < $y1 + 64 && $sy1 > $y0 - 64} {
      return $name
    }
  }
  return ""
}

# The free stretch of the piece's track, {low high}: from the last shape of
# another net west of the piece to the first east of it, among those that
# come within 64 nm of the track, each kept 64 nm away.
proc m6_room {shapes own x0 y0 x1 y1} {
  set low -1000000000
  set high 1000000000
  foreach shape $shapes {
    lassign $shape name sx0 sy0 sx1 sy1
    if {$name eq $own || $sy0 >= $y1 + 64 || $sy1 <= $y0 - 64} {
      continue
    }
    if {$sx1 <= $x0} {
      set low [expr {max($low, $sx1 + 64)}]
    } elseif {$sx0 >= $x1} {
      set high [expr {min($high, $sx0 - 64)}]
    } else {
      return [list $x0 $x0]
    }
  }
  return [list $low $high]
}

# SHORT DOUBLED-RULE PIECES
# The deck forbids an M6 shape whose vertical edges are an even multiple of
# the minimum width (32 nm) long and less than 641 nm apart. A short M6 hop of
# a doubled-rule clock net is such a shape, so it is run out to 704 nm by a
# patch of its own width.
proc patch_short_m6_pieces {block} {
  set m6 [[$block getTech] findLayer M6]
  set found {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $m6} {
          continue
        }
        set width [expr {[$shape yMax] - [$shape yMin]}]
        set length [expr {[$shape xMax] - [$shape xMin]}]
        if {$width % 64 == 0 && $length < 641} {
          lappend found [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  if {![llength $found]} {
    return 0
  }

  set shapes [m6_shapes $block $m6]
  set patched 0
  foreach piece $found {
    lassign $piece net x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set chosen ""
    foreach {side left right} [list centred [expr {$centre - 352}] [expr {$centre + 352}] \
                                 east $x0 [expr {$x0 + 704}] west [expr {$x1 - 704}] $x1] {
      set neighbour [m6_neighbour $shapes [$net getName] $left $y0 $right $y1]
      if {$neighbour eq ""} {
        set chosen [list $side $left $right]
        break
      }
      puts "ECO M6 piece of [$net getName] at ($x0 $y0): a $side patch would meet $neighbour"
    }
    if {$chosen eq ""} {
      # The room along the track: from the nearest shape of another net that
      # comes within 64 nm of the track on each side, less 64 nm. A patch of
      # at least 642 nm (even, so that it centres on the grid) over the piece
      # that fits there is taken.
      lassign [m6_room $shapes [$net getName] $x0 $y0 $x1 $y1] low high
      set length [expr {min(704, ($high - $low) / 2 * 2)}]
      if {$length >= 642} {
        set left [expr {max($low, min($x0, $centre - $length / 2))}]
        set right [expr {$left + $length}]
        if {$right > $high} {
          set right $high
          set left [expr {$high - $length}]
        }
        if {$left <= $x0 && $right >= $x1} {
          set chosen [list "fitted, $length nm" $left $right]
        }
      }
    }
    if {$chosen eq ""} {
      error "ECO M6 piece of [$net getName] from ($x0 $y0) to ($x1 $y1): no patch keeps 64 nm from other nets"
    }
    lassign $chosen side left right
    set half_width [expr {($y1 - $y0) / 2}]
    set half_length [expr {($right - $left) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $m6 ROUTED
    $encoder addPoint [expr {$left + $half_length}] [expr {($y0 + $y1) / 2}]
    $encoder addRect -$half_length -$half_width $half_length $half_width
    $encoder end
    lappend shapes [list [$net getName] $left $y0 $right $y1]
    puts "ECO M6 piece of [$net getName] from ($x0 $y0) to ($x1 $y1) patched, $side"
    incr patched
  }
  return $patched
}
