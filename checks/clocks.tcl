set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file $env(ODB)
set placed_file [expr {[info exists env(PLACED)] ? $env(PLACED) : "$root/build/flow/3_place.odb"}]
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
set spef_file [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
set sdc_file [expr {[info exists env(SDC)] ? $env(SDC) : "$root/constraints/func.sdc"}]
set failures 0

proc verdict {name ok line} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-11s %s  %s" $name $line [expr {$ok ? "PASS" : "FAIL"}]]
}

source [file join [file dirname [info script]] timing_setup.tcl]

# UTILIZATION
# Taken on the placed database, before the tree and repair add cells.
if {![file exists $placed_file]} {
  verdict utilization 0 "no placed database $placed_file"
} else {
  set placed [odb::dbDatabase_create]
  odb::read_db $placed $placed_file
  set block [[$placed getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($utilization - 52.0) <= 1.5}] \
    [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), target 52%%" \
      $utilization $cell_area $macro_area $core_area]
  odb::dbDatabase_destroy $placed
}

# SLVT SHARE
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  verdict SLVT 0 "no standard cells in $odb_file"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  verdict SLVT [expr {$share <= 25.0}] [format "%d of %d cells (%.1f%%), limit 25%%" $slvt $cells $share]
}

# CLOCK INSERTION AND SKEW
# Insertion is the late arrival of the rising edge at a sink's clock pin,
# counted from the clock's port. Skew is the spread of those arrivals.
proc insertion {name pins insertion_limit skew_limit} {
  lassign [clock_arrivals $pins] count latest earliest missing
  if {$count == 0 || $missing > 0} {
    verdict $name 0 "$missing of [expr {$count + $missing}] clock pins have no clock arrival"
    return
  }
  set skew [expr {$latest - $earliest}]
  set line [format "insertion %.1f ps, skew %.1f ps (earliest %.1f ps) over %d clock pins" \
    $latest $skew $earliest $count]
  if {$insertion_limit eq ""} {
    puts [format "%-11s %s  (information)" $name $line]
    return
  }
  verdict $name [expr {$latest <= $insertion_limit && $skew <= $skew_limit}] \
    "$line, limits $insertion_limit and $skew_limit ps"
}

set core_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set macro_pins 0
foreach pin $core_pins {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_pins
  }
}
if {$macro_pins != 16} {
  verdict core_clk 0 "$macro_pins macro clock pins among the core_clk sinks, 16 expected"
}
insertion core_clk $core_pins 350 80

# GATED AGAINST FREE ARRIVAL PER TAP
# Each core clock pin is traced up its tree to the tap, gate feed or macro
# buffer of its quarter, and counted as gated if an ICG lies on the way.
proc quarter_of {pin} {
  set gated 0
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[regexp {^core_clk_(tap|gates|macro)_([0-9]+)} [$net getName] -> kind number]} {
      if {$kind eq "macro"} {
        regexp {\[([0-9]+)} [[[sta::sta_to_db_pin $pin] getInst] getName] -> number
        set kind macros
      } elseif {$gated} {
        set kind gated
      } else {
        set kind free
      }
      return [list $number $kind]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" unknown]
}

set groups {}
foreach pin $core_pins {
  dict lappend groups [quarter_of $pin] $pin
}
foreach key [lsort [dict keys $groups]] {
  lassign $key number kind
  lassign [clock_arrivals [dict get $groups $key]] count latest earliest missing
  if {$number eq "" || $count == 0} {
    verdict core_clk 0 "[llength [dict get $groups $key]] clock pins not traced to a tap"
    continue
  }
  set total 0.0
  foreach pin [dict get $groups $key] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  puts [format "tap %s %-6s %5d pins, arrival %.1f to %.1f ps, mean %.1f ps  (information)" \
    $number $kind $count $earliest $latest [expr {$total / $count}]]
  lappend group_means [expr {$total / $count}]
  dict lappend quarter_pins $number {*}[dict get $groups $key]
}

# QUARTER BUDGETS
# The plan's finer budgets: the means above within 15 ps of each other, and
# 50 ps of spread within a quarter.
if {[info exists group_means]} {
  set spreads {}
  foreach number [lsort [dict keys $quarter_pins]] {
    lassign [clock_arrivals [dict get $quarter_pins $number]] count latest earliest missing
    lappend spreads [format "%.1f" [expr {$latest - $earliest}]]
  }
  set low [tcl::mathfunc::min {*}$group_means]
  set high [tcl::mathfunc::max {*}$group_means]
  puts [format "quarters    means %.1f to %.1f ps (spread %.1f ps, plan 15), spread within quarters 0 to 3 %s ps (plan 50)  (information)" \
    $low $high [expr {$high - $low}] [join $spreads ", "]]
}

for {set lane 0} {$lane < 4} {incr lane} {
  set capture [capture_clock_pins $lane]
  if {[llength $capture] != 133} {
    verdict rx_fclk$lane 0 "[llength $capture] capture flops found, 133 expected"
    continue
  }
  insertion rx_fclk$lane $capture 350 80
}

insertion hclk [all_registers -clock hclk -edge_triggered -clock_pins] "" ""

# CLOCK SLEW
# Judged at TT, on every register, clock gate and macro clock pin.
if {$corner eq "TT"} {
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  verdict slew [expr {$over == 0}] [format "worst %.1f ps at %s, %d of %d clock pins over 60 ps" \
    $worst $worst_pin $over [llength $pins]]
}

if {$failures > 0} {
  puts "CLOCKS CHECK FAIL ($failures) at $corner"
  exit 1
}
puts "CLOCKS CHECK PASS at $corner"
