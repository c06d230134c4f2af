set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file $env(ODB)
set corner $env(CORNER)
set spef_file [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
set sdc_file [expr {[info exists env(SDC)] ? $env(SDC) : "$root/constraints/func.sdc"}]

source [file join [file dirname [info script]] timing_setup.tcl]

# Worst slack of the given pins, or an empty string when no path is timed there.
proc worst_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# LANES
# One line a lane: corner, lane, capture flops, setup and hold slack,
# insertion max and min, skew, parasitics. A figure that cannot be found is a dash.
for {set lane 0} {$lane < 4} {incr lane} {
  set flops [capture_flops $lane]
  set data_pins {}
  foreach inst $flops {
    lappend data_pins [get_pins "[$inst getName]/D"]
  }
  set setup [worst_slack $data_pins slack_max]
  set hold [worst_slack $data_pins slack_min]
  lassign [clock_arrivals [capture_clock_pins $lane]] count latest earliest missing
  if {$count == 0 || $missing > 0} {
    set latest ""
    set earliest ""
  }
  set figures {}
  foreach value [list $setup $hold $latest $earliest] {
    lappend figures [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  set skew [expr {$latest eq "" ? "-" : [format %.1f [expr {$latest - $earliest}]]}]
  puts [concat LANE $corner $lane [llength $flops] $figures $skew $parasitics]
}
