set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Bus ports are expanded to their bits, lowest index first.
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : -1}]
    lappend bits [list $index $name]
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Pins of a group are spread evenly between from and to along one edge.
proc place_group {names layer edge from to} {
  global die_lx die_ly die_uy
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_uy] }
      south { set location [list $position $die_ly] }
      west  { set location [list $die_lx $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set width [expr {$die_ux - $die_lx}]
set height [expr {$die_uy - $die_ly}]
set edge_quarter [expr {$width / 4.0}]
set group_margin [expr {0.05 * $edge_quarter}]

# NORTH, RECEIVE LANES
foreach lane {0 1 2 3} {
  set data [port_bits rx_data${lane}*]
  set names [concat [lrange $data 0 65] rx_fclk$lane rx_rst_n$lane [lrange $data 66 end] rx_valid$lane]
  set from [expr {$die_lx + $lane * $edge_quarter + $group_margin}]
  place_group $names M5 north $from [expr {$from + $edge_quarter - 2 * $group_margin}]
}

# SOUTH, TRANSMIT PORTS
foreach port {0 1 2 3} {
  set data [port_bits tx_data${port}*]
  set names [concat [lrange $data 0 127] tx_strobe$port tx_valid$port tx_stuff$port [lrange $data 128 end]]
  set from [expr {$die_lx + $port * $edge_quarter + $group_margin}]
  place_group $names M5 south $from [expr {$from + $edge_quarter - 2 * $group_margin}]
}
set middle [expr {$die_lx + $width / 2.0}]
place_group {core_rst_n core_clk} M5 south [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# WEST, BUS AND TEST
set bus [concat hsel hwrite hready [port_bits htrans*] [port_bits hsize*] [port_bits haddr*] \
  [port_bits hwdata*] hclk hresetn [port_bits hrdata*] hreadyout hresp]
place_group [lreverse $bus] M4 west [expr {$die_ly + 0.45 * $height}] [expr {$die_ly + 0.95 * $height}]
set test [concat scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
place_group [lreverse $test] M4 west [expr {$die_ly + 0.05 * $height}] [expr {$die_ly + 0.40 * $height}]

# Every port must have been placed by name above.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin order"
  }
}
