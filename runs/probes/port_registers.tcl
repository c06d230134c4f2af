# Probe of runs/25_clock_tree_fifth_attempt.rst: midway clock arrival of the
# south edge's port registers around the mean of all core registers, one
# corner per session, as the specification's clock figures give it.
#   ODB=<db> SPEF=<spef> CORNER=SS|FF openroad -exit port_registers.tcl
set odb_file $env(ODB)
set corner $env(CORNER)
set spef_file $env(SPEF)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set sdc_file $root/constraints/func.sdc
source $root/checks/timing_setup.tcl

proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {midway $pin}]] / double([llength $registers])}]
puts [format "PORTS %s core_clk registers %d, mean %.1f ps" $corner [llength $registers] $mean]

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set outputs [get_fanin -to [get_ports "tx_data* tx_stuff* tx_valid*"] -startpoints_only -only_cells -flat]
set strobes [get_fanout -from [get_ports tx_strobe*] -endpoints_only -only_cells -flat]
foreach {label cells} [list output $outputs strobe $strobes] {
  set offsets [lmap pin [clock_pins_of [get_cells $cells]] {expr {[midway $pin] - $mean}}]
  puts [format "PORTS %s %s registers %d, midway arrival %+.1f to %+.1f ps around the mean" $corner $label \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
