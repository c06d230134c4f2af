# Core clock pins with their late rising arrival, net, driver and cell, into
# OUT, and the latest, earliest and skew on standard output. Sourced by the
# probes of runs/23_clock_tree_fourth_attempt.rst once timing is set up.
set pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set values {}
set output [open $env(OUT) w]
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
  puts $output "[get_full_name $pin] $arrival {[$net getName]} {$driver_name} [[[$db_pin getInst] getMaster] getName]"
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend values $arrival
  }
}
close $output
set values [lsort -real $values]
if {[llength $values] != [llength $pins]} {
  puts "FAIL [expr {[llength $pins] - [llength $values]}] of [llength $pins] core clock pins have no arrival"
  exit 1
}
puts [format "core_clk pins %d latest %.1f earliest %.1f skew %.1f" [llength $values] \
  [lindex $values end] [lindex $values 0] [expr {[lindex $values end] - [lindex $values 0]}]]
