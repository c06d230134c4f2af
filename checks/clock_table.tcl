set odb_file $env(ODB)
set corner $env(CORNER)
set spef_file $env(SPEF)
set sdc_file [file join [file dirname [file dirname [file normalize [info script]]]] constraints/func.sdc]

source [file join [file dirname [info script]] timing_setup.tcl]

# MEAN ARRIVALS
# Each register counts midway between its early and late arrival of the
# rising edge, from the clock pin.
proc midpoints {pins} {
  set values {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      puts "FAIL no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend values [expr {($late + $early) / 2.0}]
  }
  return $values
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [format "%d %.1f %.1f %.1f" [llength $values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 hclk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  puts "TABLE $corner $clock registers [summary [midpoints $registers]]"
  if {[llength $macros] > 0} {
    puts "TABLE $corner $clock macros [summary [midpoints $macros]]"
  }
}

for {set lane 0} {$lane < 4} {incr lane} {
  puts "TABLE $corner rx_fclk$lane capture [summary [midpoints [capture_clock_pins $lane]]]"
}
