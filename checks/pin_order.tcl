set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file [expr {[info exists env(ODB)] ? $env(ODB) : "$root/build/flow/3_place.odb"}]
set output_directory [expr {[info exists env(PINS)] ? $env(PINS) : "$root/doc/pins"}]
if {![file exists $odb_file]} {
  puts "PIN ORDER FAIL: no database $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# NEIGHBOURS
# The client PCS faces the receive lanes on the north edge, the line framer
# the transmit ports and the core clock and reset on the south edge.
set neighbours {
  north {file north_client_pcs.csv pattern {^rx_(data|valid|fclk|rst_n)[0-3]}}
  south {file south_line_framer.csv pattern {^(tx_(data|stuff|valid|strobe)[0-3]|core_clk$|core_rst_n$)}}
}

# PINS BY EDGE
set pins {north {} south {}}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {edge neighbour} $neighbours {
    if {[regexp [dict get $neighbour pattern] $name]} {
      set expected $edge
    }
  }
  set boxes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
  if {[llength $boxes] != 1} {
    if {$expected ne ""} {
      fail "$name has [llength $boxes] pin shapes, one expected"
    }
    continue
  }
  set box [lindex $boxes 0]
  set edge ""
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  }
  if {$edge ne $expected} {
    if {$expected ne ""} {
      fail "$name lies on the [expr {$edge eq {} ? {east or west} : $edge}] edge, belongs on the $expected edge"
    } else {
      fail "$name lies on the $edge edge, which faces another neighbour"
    }
    continue
  }
  if {$edge ne ""} {
    dict lappend pins $edge [list [$box xMin] [$box xMax] $name [[$box getTechLayer] getName]]
  }
}

# TABLES
# Pins of one edge are ordered west to east, and no two may overlap on a layer.
dict for {edge neighbour} $neighbours {
  set ordered [lsort -integer -index 0 [dict get $pins $edge]]
  if {[llength $ordered] == 0} {
    fail "no pins on the $edge edge"
    continue
  }
  set last_end {}
  foreach pin $ordered {
    lassign $pin left right name layer
    if {[dict exists $last_end $layer] && $left < [lindex [dict get $last_end $layer] 0]} {
      fail "$name overlaps [lindex [dict get $last_end $layer] 1] on $layer"
    }
    dict set last_end $layer [list $right $name]
  }

  file mkdir $output_directory
  set path [file join $output_directory [dict get $neighbour file]]
  set channel [open $path w]
  puts $channel "# written by checks/pin_order.tcl from [file tail $odb_file]"
  puts $channel "edge,order,pin,x_um,layer"
  set order 0
  foreach pin $ordered {
    lassign $pin left right name layer
    incr order
    puts $channel [format "%s,%d,%s,%.3f,%s" $edge $order [string map {\\ {}} $name] \
      [expr {($left + $right) / 2.0 / $dbu}] $layer]
  }
  close $channel
  puts [format "%s edge: %d pins, written to %s" $edge $order $path]
}

if {$failures > 0} {
  puts "PIN ORDER FAIL ($failures)"
  exit 1
}
puts "PIN ORDER PASS"
