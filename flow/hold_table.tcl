# LIBRARIES, DATABASE AND PARASITICS
# Only the corner's own libraries are loaded, as sign-off does. LIB_FILES names
# the SS libraries, and the corner's are found by name.
set corner $env(CORNER)
foreach lib $env(LIB_FILES) {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $env(ODB)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

proc endpoint_class {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "" && $pin ne "NULL" && ![$pin is_top_level_port]} {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      return sram
    }
    if {[string match */SI $name]} {
      return scan
    }
  }
  if {[regexp {^g_lane\\?\[\d\\?\]\.u_lane\.u_capture\.} $name]} {
    return capture
  }
  return other
}

# ENDPOINTS UNDER 10 PS
set counts {}
foreach class {sram capture scan other} {
  dict set counts $class {6 0 10 0}
}
# A path's slack property is in seconds, while the command's options take the
# libraries' picoseconds.
set ends [lmap path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 1000000 \
                       -endpoint_path_count 1] {list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]}]
set channel [open $env(OUT) w]
puts $channel "# endpoint class hold_slack_ps: $env(MODE) at $corner on [file tail $env(ODB)], written by flow/hold_table.tcl"
foreach item [lsort -real -index 1 $ends] {
  lassign $item name slack
  set class [endpoint_class $name]
  foreach bound {6 10} {
    if {$slack < $bound} {
      dict set counts $class $bound [expr {[dict get $counts $class $bound] + 1}]
    }
  }
  puts $channel [format "%s %s %.2f" $name $class $slack]
}
close $channel
# WORST SLACKS AND COUNTS
puts [format "HOLD %s %s worst setup %.2f ps, worst hold %.2f ps" $env(MODE) $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
dict for {class bounds} $counts {
  puts [format "HOLD %s %s %-8s under 6 ps %5d  under 10 ps %5d" $env(MODE) $corner $class \
    [dict get $bounds 6] [dict get $bounds 10]]
}
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts [format "HOLD %s %s slew violations %d, capacitance violations %d" $env(MODE) $corner $slew $cap]
