proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

# CLOCK ENTRY
# The chip adds its own driver's delay at the model's clock pin, so each
# figure counts from there. The driver's share in the flat block is the
# arrival at the first pins behind the port less the arrival from an ideal
# edge at the port, which is the pin net's wire and stays in the model.
proc clock_arrivals {} {
  set arrivals {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set early {}
    set late {}
    foreach pin [get_pins -of_objects [get_nets $port]] {
      if {[get_property $pin direction] eq "input"} {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    dict set arrivals [get_name $clock] [dict create port $port \
      min [tcl::mathfunc::min {*}$early] max [tcl::mathfunc::max {*}$late]]
  }
  return $arrivals
}

proc clock_entries {ideal} {
  set entries [clock_arrivals]
  dict for {clock arrival} $ideal {
    foreach side {min max} {
      dict set entries $clock $side [expr {[dict get $entries $clock $side] - [dict get $arrival $side]}]
    }
  }
  return $entries
}

set ideal_derated [clock_arrivals]
unset_timing_derate
set ideal_plain [clock_arrivals]
read_sdc $env(VIEW_DRIVERS)

# CLOCK TO OUTPUT
# Without derates, because the chip derates the model's delay arcs as any
# cell. The latest and the earliest path are kept apart.
set entries [clock_entries $ideal_plain]
set arrivals {}
set outputs [all_outputs]
foreach side {max min} {
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_to $outputs -path_delay $side \
                   -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_output_delay]} {
        continue
      }
      set clock [get_name [get_property $end startpoint_clock]]
      set key [list [get_full_name [get_property $end endpoint]] [dict get $entries $clock port] $side $transition]
      dict set arrivals $key [expr {[picoseconds [$end data_arrival_time]] - [dict get $entries $clock $side]}]
    }
  }
}

set loads {}
foreach port $outputs {
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui \
    [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
}

# SETUP AND HOLD AT THE INPUTS
# With the SDC's derates, because a cell derate at the chip doesn't reach a
# check arc. Each figure is the worst over the registers of one clock, for a
# rising and a falling input apart.
set channel [open $env(VIEW_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate } $line]} {
    eval $line
  }
}
close $channel

set entries [clock_entries $ideal_derated]
set constraints {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_from $port -path_delay min_max \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_check]} {
        continue
      }
      set clock [get_name [$end target_clk]]
      set points [get_property $end points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
      set margin [picoseconds [$end margin]]
      if {[$end min_max] eq "max"} {
        set check setup
        set capture [expr {[picoseconds [$end target_clk_delay]] - [dict get $entries $clock min]}]
        set value [expr {$data + $margin - $capture}]
      } else {
        set check hold
        set capture [expr {[picoseconds [$end target_clk_delay]] - [dict get $entries $clock max]}]
        set value [expr {$capture + $margin - $data}]
      }
      set key [list $name [dict get $entries $clock port] $check $transition]
      if {![dict exists $constraints $key] || $value > [dict get $constraints $key]} {
        dict set constraints $key $value
      }
    }
  }
}

# TABLES
proc table_numbers {line} {
  regexp {\("([^"]*)"\)} $line -> text
  return [lmap value [split $text ,] {string trim $value}]
}

proc table_at {index values load} {
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && $load > [lindex $index $low+1]} {
    incr low
  }
  lassign [lrange $index $low $low+1] x0 x1
  lassign [lrange $values $low $low+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc table_line {line numbers} {
  regexp {^(\s*\w+)\(} $line -> head
  return "$head\(\"[join [lmap value $numbers {format %.5f $value}] ,]\");"
}

# A clock-to-output group is written twice, the latest arc and the earliest
# arc, each with its tables moved to the flat block's arrival at the
# operating load, so that the load dependence is kept.
proc fit_edge {group pin related load arrivals} {
  set output {}
  foreach {side mode} {max latest min earliest} {
    foreach line $group {
      regexp {^\s*(\w+)\(\w*\) \{} $line -> table
      if {[regexp {^\s*timing_type : rising_edge;} $line]} {
        lappend output $line
        regsub {timing_type.*} $line "mode(clock_to_output, \"$mode\");" line
      } elseif {[regexp {^\s*index_1\(} $line]} {
        set index [table_numbers $line]
      } elseif {[regexp {^\s*values\(} $line] && [regexp {^cell_(rise|fall)$} $table -> transition]
                && [dict exists $arrivals [list $pin $related $side $transition]]} {
        set values [table_numbers $line]
        set shift [expr {[dict get $arrivals [list $pin $related $side $transition]] - [table_at $index $values $load]}]
        set line [table_line $line [lmap value $values {expr {$value + $shift}}]]
      }
      lappend output $line
    }
  }
  return $output
}

proc fit_check {group pin related check constraints} {
  set output {}
  foreach line $group {
    regexp {^\s*(\w+)\(\w*\) \{} $line -> table
    if {[regexp {^\s*values\(} $line] && [regexp {^(rise|fall)_constraint$} $table -> transition]
        && [dict exists $constraints [list $pin $related $check $transition]]} {
      set line [table_line $line [list [dict get $constraints [list $pin $related $check $transition]]]]
      incr ::fitted_checks
    }
    lappend output $line
  }
  return $output
}

# LIBERTY
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel

set text {}
set pin ""
set group {}
set depth 0
set fitted_checks 0
set split_arcs 0
foreach line $lines {
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set related ""
    regexp {related_pin : "([^"]+)"} [join $group \n] -> related
    regexp {timing_type : (\w+);} [join $group \n] -> type
    if {$type eq "rising_edge" && [dict exists $arrivals [list $pin $related max rise]]} {
      set group [fit_edge $group $pin $related [expr {[dict get $loads $pin] + $capacitance}] $arrivals]
      incr split_arcs
    } elseif {$type in {setup_rising hold_rising}} {
      set group [fit_check $group $pin $related [string map {_rising ""} $type] $constraints]
    }
    lappend text {*}$group
    continue
  }

  if {[regexp {^\s*timing\(\) \{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance

  # write_timing_model ends the area without a semicolon.
  if {[regexp {^(\s*area : [0-9.]+)\s*$} $line -> area]} {
    set line "$area;"
  }
  lappend text $line
  if {[regexp {^(\s*)is_macro_cell : true;} $line -> indent]} {
    lappend text "${indent}mode_definition(clock_to_output) {" \
      "${indent}  mode_value(latest) {" "${indent}  }" \
      "${indent}  mode_value(earliest) {" "${indent}  }" "${indent}}"
  }
}

set channel [open $fitted w]
puts -nonewline $channel [join $text \n]
close $channel
puts "FIT [dict size $constraints] setup and hold figures, $fitted_checks check values replaced"
puts "FIT [dict size $arrivals] clock-to-output figures, $split_arcs outputs with a latest and an earliest arc"
