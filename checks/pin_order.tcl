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
# the transmit ports and the core clock and reset on the south edge. The bus
# and the test ports enter at the west edge.
set neighbours {
  north {file north_client_pcs.csv pattern {^rx_(data|valid|fclk|rst_n)[0-3]}}
  south {file south_line_framer.csv pattern {^(tx_(data|stuff|valid|strobe)[0-3]|core_clk$|core_rst_n$)}}
  west {file west_bus_and_test.csv pattern {^(h(sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp|clk|resetn)|scan_(en|in|out)|test_mode)\M}}
}

# PINS BY EDGE
set pins {north {} south {} west {}}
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
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  }
  if {$edge ne $expected} {
    if {$expected ne ""} {
      set where [expr {$edge eq "" ? "on no edge" : "on the $edge edge"}]
      fail "$name lies $where, belongs on the $expected edge"
    } else {
      fail "$name lies on the $edge edge, which faces another neighbour"
    }
    continue
  }
  if {$edge eq "west"} {
    dict lappend pins $edge [list [$box yMin] [$box yMax] $name [[$box getTechLayer] getName]]
  } elseif {$edge ne ""} {
    dict lappend pins $edge [list [$box xMin] [$box xMax] $name [[$box getTechLayer] getName]]
  }
}

# TABLES
# Pins of the north and south edges are listed west to east, those of the west
# edge north to south, and no two may overlap on a layer.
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

  set axis x_um
  if {$edge eq "west"} {
    set ordered [lreverse $ordered]
    set axis y_um
  }
  file mkdir $output_directory
  set path [file join $output_directory [dict get $neighbour file]]
  set channel [open $path w]
  puts $channel "# written by checks/pin_order.tcl from [file tail $odb_file]"
  puts $channel "edge,order,pin,$axis,layer"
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
