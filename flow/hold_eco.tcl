# TIMING ECO FOR HOLD MARGIN

set step $env(HOLD_STEP)
set input $env(HOLD_IN)
set input_spef [file rootname $input].spef
set work $env(HOLD_WORK)
set out $env(HOLD_OUT)

# AIM AND ROOM
# Repairs aim at 10 ps of hold at FF, above the 6 ps that sign-off accepts. A
# delay cell goes in only where func setup at SS stays above 15 ps with it.
set aim 10.0
set setup_floor 15.0
# Only the data-path fix's test raises the floor, so that endpoints lack room.
# flow/hold_eco.sh clears it for the stage.
if {[info exists env(HOLD_TEST_SETUP_FLOOR)]} {
  set setup_floor $env(HOLD_TEST_SETUP_FLOOR)
  puts "HOLD ECO test: setup floor raised to $setup_floor ps"
}
# The delay cells are tried from the shortest. RVT ones are slower.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# SLEW ON NEW NETS
# A new net has no parasitics until it is routed, so its slew is read on pin
# loads alone and held 30% under the libraries' 320 ps limit to cover the wire,
# as in the base ECO. The routed result is checked against the limit itself.
set slew_bound [expr {0.7 * 320.0}]

# LIBRARIES, DATABASE AND PARASITICS
# Setup at SS and hold at FF are read in one session, as in the base flow's
# repair. The acceptance figures come from sign-off, one corner at a time.
set method [expr {[info exists env(HOLD_METHOD)] ? $env(HOLD_METHOD) : "incremental"}]
if {$step ne "finish"} {
  define_corners slow fast
  foreach lib $env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  if {$step eq "shift"} {
    read_db $work/func.odb
  } else {
    read_db $input
  }
  set block [ord::get_db_block]
}
set mode [expr {$step eq "shift" ? "shift" : "func"}]
if {$step in {func shift}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $input_spef
  }
  set ::clock_tree_built 1
  read_sdc [expr {$mode eq "func" ? $env(SDC_FILE) : $env(SHIFT_SDC_FILE)}]
  set_propagated_clock [all_clocks]
}
if {$step eq "route"} {
  source $env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M1-M7 -clock M4-M7
}

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "%s %s %s setup %.2f ps, hold %.2f ps" $title $::mode $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}

proc endpoint_class {name} {
  set pin [sta::find_pin $name]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return sram
  }
  if {[string match */SI $name]} {
    return scan
  }
  if {[regexp {^g_lane\\?\[\d\\?\]\.u_lane\.u_capture\.} $name]} {
    return capture
  }
  return other
}

proc hold_at {pin} {
  get_property $pin slack_min
}

# Signal wire length in database units: the long side of every wire
# segment, vias and patches left out, the same measure before and after.
proc wire_length {block} {
  set total 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          incr total [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        }
      }
    }
  }
  return $total
}

# The error returned to Tcl holds only the message's ID, so the pins that
# DRT-1231 names are read from this session's log.
proc drt_1231_pins {log} {
  set channel [open $log]
  set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  return [lsort -unique [lmap {line pin} $pins {set pin}]]
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc read_lines {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] \n] {expr {$line eq "" || [string match #* $line] ? [continue] : $line}}]
  close $channel
  return $lines
}

# NETS UNDER CELLS
# Only wires that overlap a cell are found, with no margin. Wires beside a cell
# are left to the rule check after the route.
proc nets_under_cells {block cells skip} {
  set dbu [$block getDbUnitsPerMicron]
  set m1 [[$block getTech] findLayer M1]
  set margin 0
  set column [expr {5 * $dbu}]
  set columns {}
  foreach inst $cells {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set c [expr {[lindex $rect 0] / $column}]} {$c <= [lindex $rect 2] / $column} {incr c} {
      dict lappend columns $c $rect
    }
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {$layer ne $m1} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set c [expr {$x0 / $column}]} {!$hit && $c <= $x1 / $column} {incr c} {
          if {![dict exists $columns $c]} {
            continue
          }
          foreach rect [dict get $columns $c] {
            lassign $rect a b d e
            if {$x0 < $d && $x1 > $a && $y0 < $e && $y1 > $b} {
              set hit 1
              break
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# RULE CHECK OF THE ROUTED NETS
# The held session's router broke corner, end-of-line and keep-out spacing
# against held wires without reporting a marker (runs/30_release_run.rst), so
# the router's own checker is run again on the database read back.
proc rule_check {block routed cells work} {
  set dbu [$block getDbUnitsPerMicron]
  set grow $dbu
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq {}} {
          set box $rect
        } else {
          set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
                        [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
        }
      }
    }
    if {$box ne {}} {
      lappend boxes $box
    }
  }
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "HOLD ECO rule check: changed cell $name is not in the database"
    }
    set b [$inst getBBox]
    lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set boxes [lmap box $boxes {lassign $box a b c d; list [expr {$a - $grow}] [expr {$b - $grow}] [expr {$c + $grow}] [expr {$d + $grow}]}]
  # Boxes that meet are merged until none meet.
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box a b c d
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] e f g h
        if {$a <= $g && $c >= $e && $b <= $h && $d >= $f} {
          lset result $i [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  set cell_names {}
  foreach name $cells {
    dict set cell_names $name 1
  }
  set counted {}
  set same {}
  set others 0
  set index 0
  foreach box $boxes {
    incr index
    set report $work/rules_$index.rpt
    drt::check_drc -box $box -output_file $report -marker_name hold_rules_$index
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
        {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      # Split on blanks: the names keep their backslashes, as in the database.
      set sources [regexp -all -inline {\S+} $sources]
      set hit 0
      foreach source $sources {
        lassign [split $source :] kind
        set name [string range $source [expr {[string length $kind] + 1}] end]
        if {($kind eq "net" && [dict exists $routed $name]) || ($kind eq "inst" && [dict exists $cell_names $name])} {
          set hit 1
        }
      }
      # A marker on one routed net alone is listed but not counted. The checker
      # finds 514 of them on 6_eco, whose routing passed sign-off
      # (runs/32_hold_eco_rules.rst).
      if {$hit && [llength [lsort -unique $sources]] > 1} {
        dict set counted [list $type $layer $x0 $y0 $x1 $y1 $sources] 1
      } elseif {$hit} {
        dict set same [list $type $layer $x0 $y0 $x1 $y1 $sources] 1
      } else {
        incr others
      }
    }
    set found [regexp -all -line {^violation type:} $text]
    set parsed [expr {[llength [regexp -all -inline -line \
        {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]] / 8}]
    if {$found != $parsed} {
      error "HOLD ECO rule check: $found markers in $report, $parsed read"
    }
  }
  puts "HOLD ECO rule check: [llength $boxes] boxes, [dict size $counted] markers between a routed net or changed cell and another object, [dict size $same] on one routed net alone, $others on untouched wiring only"
  dict for {marker value} $same {
    puts "HOLD ECO rule marker on one net, not counted: $marker"
  }
  return [dict keys $counted]
}

# DELAY CELL
# Taking a trial cell out joins its nets again, but this session then times the
# joined net without its extracted wire (runs/34_hold_eco_stops.rst). The
# round's measurement after the route extracts it again.
proc undo_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc worst_new_slew {inst pin} {
  set worst 0.0
  foreach item [list [get_pins -of_objects $inst -filter "direction == input"] $pin] {
    set worst [expr {max($worst, [get_property $item slew_max])}]
  }
  return $worst
}

proc place_cell {name class func_setup} {
  set pin [get_pins $name]
  set before_hold [get_property $pin slack_min]
  set before_setup [get_property $pin slack_max]
  set inst [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin \
    -buffer_name hold_eco -net_name hold_eco_net]
  set db_inst [sta::sta_to_db_inst $inst]
  dict set ::new_cells [$db_inst getName] 1
  foreach cell $::delay_cells {
    if {$cell ne [lindex $::delay_cells 0]} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set delay [expr {$before_setup - $setup}]
    # Scan inputs, which func does not limit, are judged on their own mode's
    # setup.
    set room [expr {($::mode eq "func" || $class eq "scan" ? $before_setup : $func_setup) - $delay}]
    if {$room < $::setup_floor} {
      if {$cell eq [lindex $::delay_cells 0]} {
        undo_cell $db_inst
        return [list refused $cell $before_hold $before_setup $delay]
      }
      replace_cell $inst [lindex [get_lib_cells */$previous] 0]
      return [checked_slew $inst $pin [list placed $previous [get_property $pin slack_min] $before_setup \
        [expr {$before_setup - [get_property $pin slack_max]}]]]
    }
    if {$hold >= $::aim} {
      return [checked_slew $inst $pin [list placed $cell $hold $before_setup $delay]]
    }
    set previous $cell
  }
  return [checked_slew $inst $pin [list placed $cell $hold $before_setup $delay]]
}

# DATA-PATH FIX
# An endpoint without room at its own pin takes its cell at the first pin of
# its hold-critical path at FF, going back from the endpoint, that the
# setup-critical path at SS does not pass through. A cell there delays the
# short path alone.
proc branch_pin {name} {
  # Names first, before any property read or the next search, either of
  # which frees the paths found (see the search below).
  set short [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $name]] 0]
  if {$short eq ""} {
    return [list "" no_paths]
  }
  set short_pins [lmap pin [[$short path] pins] {get_full_name $pin}]
  set long [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $name]] 0]
  if {$long eq ""} {
    return [list "" no_paths]
  }
  set long_pins {}
  foreach pin [[$long path] pins] {
    dict set long_pins [get_full_name $pin] 1
  }
  foreach pin_name [lrange $short_pins 1 end] {
    if {[dict exists $long_pins $pin_name]} {
      continue
    }
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      return [list "" shared_to_the_start]
    }
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[dict exists $::new_cells [$inst getName]]} {
      return [list "" branch_on_a_new_cell]
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      return [list "" shared_to_the_start]
    }
    return [list $pin_name branch]
  }
  return [list "" shared_to_the_start]
}

proc branch_fix {name} {
  lassign [branch_pin $name] branch reason
  if {$branch eq ""} {
    return [list none $reason]
  }
  set end [get_pins $name]
  set pin [get_pins $branch]
  set before_hold [get_property $end slack_min]
  set before_setup [get_property $end slack_max]
  set inst [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin \
    -buffer_name hold_eco -net_name hold_eco_net]
  set db_inst [sta::sta_to_db_inst $inst]
  dict set ::new_cells [$db_inst getName] 1
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set previous ""
  foreach cell $::delay_cells {
    if {$cell ne [lindex $::delay_cells 0]} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
    set hold [get_property $end slack_min]
    set through [get_property $output slack_max]
    set setup [get_property $end slack_max]
    # Setup is also read through the new cell, since the branch may feed other
    # endpoints.
    if {$through < $::setup_floor || $setup < min($before_setup, $::setup_floor)} {
      if {$previous eq ""} {
        undo_cell $db_inst
        return [list none [format "branch_%s_%.2f_through" $cell $through]]
      }
      replace_cell $inst [lindex [get_lib_cells */$previous] 0]
      break
    }
    set previous $cell
    if {$hold >= $::aim} {
      break
    }
  }
  return [checked_slew $inst $pin [list branch $previous [get_property $end slack_min] $before_setup \
    [expr {$before_setup - [get_property $end slack_max]}] $branch [get_property $output slack_max]]]
}

proc checked_slew {inst pin result} {
  set slew [worst_new_slew $inst $pin]
  if {$slew > $::slew_bound} {
    error [format "HOLD ECO: slew %.1f ps on the new nets of %s, over the bound of %.1f ps" \
      $slew [get_full_name $pin] $::slew_bound]
  }
  set ::worst_slew [expr {max($::worst_slew, $slew)}]
  return $result
}
set worst_slew 0.0
set new_cells {}

# FUNC AND SHIFT STEPS
if {$step in {func shift}} {
  report_corners "HOLD ECO BEFORE $step"
  set func_setup {}
  set refused {}
  if {$step eq "shift"} {
    foreach line [read_lines $work/func_setup.txt] {
      dict set func_setup [lindex $line 0] [lindex $line 1]
    }
    foreach line [read_lines $work/func_refused.txt] {
      dict set refused [lindex $line 0] 1
    }
  }

  # Endpoint names are taken first, because a property read updates the timer
  # and paths found before it then crash this OpenROAD. A cell changes the load
  # of its endpoint's driver and so the timing of the driver's other loads, so
  # the search is repeated, three passes at most.
  set placed {}
  set refusals {}
  set tried {}
  set found 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set names [lmap path [find_timing_paths -path_delay min -scenes fast -slack_max $aim \
                            -group_path_count 100000 -endpoint_path_count 1] {get_full_name [$path pin]}]
    set names [lmap name $names {expr {[dict exists $tried $name] ? [continue] : $name}}]
    if {[llength $names] == 0} {
      break
    }
    incr found [llength $names]
    foreach name $names {
      set pin [sta::find_pin $name]
      if {[$pin is_top_level_port]} {
        lappend refusals [format "%s port %.2f n/a no_cell_on_a_port" $name [hold_at $pin]]
        dict set tried $name 1
        continue
      }
      set class [endpoint_class $name]
      set setup_func ""
      if {$step eq "shift" && $class ne "scan"} {
        if {[dict exists $refused $name]} {
          lappend refusals [format "%s %s %.2f n/a refused_in_func" $name $class [hold_at $pin]]
          dict set tried $name 1
          continue
        }
        if {![dict exists $func_setup $name]} {
          error "HOLD ECO: $name has no func setup in the func table"
        }
        set setup_func [dict get $func_setup $name]
      }
      lassign [place_cell $name $class $setup_func] verdict cell hold setup delay
      set line [format "%s %s %s %.2f %.2f %.2f" $name $class $cell $hold \
        [expr {$setup_func eq "" ? $setup : $setup_func}] $delay]
      puts "HOLD ECO $step pass $pass $verdict $line"
      # Only the func step tries a branch, because the shift step knows func
      # setup at register and SRAM inputs alone, not on inner branches.
      if {$verdict eq "refused" && $step eq "func"} {
        set refused_cell $cell
        set fix [branch_fix $name]
        if {[lindex $fix 0] eq "branch"} {
          lassign $fix verdict cell hold setup delay branch through
          puts [format "HOLD ECO %s pass %d branch %s %s %s %.2f %.2f %.2f at %s, setup through it %.2f" \
            $step $pass $name $class $cell $hold $setup $delay $branch $through]
          lappend placed "$cell $branch"
          dict set tried $name 1
          continue
        }
        set cell "${refused_cell}_[lindex $fix 1]"
        puts "HOLD ECO $step pass $pass no branch for $name: [lindex $fix 1]"
      }
      if {$verdict eq "placed"} {
        lappend placed "$cell $name"
        if {$setup_func ne ""} {
          dict set func_setup $name [expr {$setup_func - $delay}]
        }
      } else {
        lappend refusals "$name $class [format %.2f $hold] [format %.2f $setup] no_room_for_$cell"
        dict set tried $name 1
      }
    }
  }
  write_lines $work/${step}_cells.txt $placed
  write_lines $work/${step}_refused.txt $refusals
  puts "HOLD ECO $step $found endpoint figures under $aim ps at FF in [expr {min($pass + 1, 3)}] passes, [llength $placed] delay cells, [llength $refusals] without one"
  puts [format "HOLD ECO %s worst slew on new nets %.1f ps, bound %.1f ps" $step $worst_slew $slew_bound]

  if {$step eq "func"} {
    # FUNC SETUP TABLE
    # The shift step's room test reads func setup at SS from here, taken with
    # the func cells in place.
    set lines {}
    set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
    }
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack ne "" && abs($slack) < 1e6} {
        lappend lines [format "%s %.2f" [get_full_name $pin] $slack]
      }
    }
    write_lines $work/func_setup.txt [concat [list "# pin func_setup_at_SS_ps, written by flow/hold_eco.tcl"] $lines]
    puts "HOLD ECO func setup at SS written for [llength $lines] pins"
    # This database serves the shift step only. The route step starts again
    # from the round's input.
    write_db $work/func.odb
  }
  report_corners "HOLD ECO AFTER $step"
  exit
}

# ROUTE STEP
# The window opens before the first edit and holds both lists, so that every
# new net gets its guide. Unchanged cells are locked around legalization, and
# only nets whose pins changed or moved lose their wires.
if {$step eq "route"} {
  set before {}
  set length_before [wire_length $block]
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  foreach {layer adjustment} {M1 0.8 M2 0.5 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set count 0
  foreach list {func shift} {
    foreach line [read_lines $work/${list}_cells.txt] {
      lassign $line cell name
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_eco -net_name hold_eco_net
      incr count
    }
  }
  puts "HOLD ECO route: $count delay cells placed from the func and shift lists"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  set moved 0
  set resized 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
      incr added
      lappend changed $inst
    } elseif {[dict get $before $name] ne $now} {
      if {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
        incr resized
      }
      if {[lrange [dict get $before $name] 1 end] ne [lrange $now 1 end]} {
        incr moved
      }
      lappend changed $inst
    }
  }
  set edited {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set edited [$net getName] $net
      }
    }
  }
  write_lines $work/changed_cells.txt [lsort [lmap inst $changed {$inst getName}]]

  # WIRES UNDER CHANGED CELLS
  # Legalization knows no wires, so a cell may land on an unedited net's M1
  # wire in a gap that a filler held, as hold_eco9340 did
  # (runs/30_release_run.rst).
  # The held session would route past such a wire and leave the short, so its
  # net is released and routed with the edited nets.
  if {$method eq "held"} {
    set under [nets_under_cells $block $changed $edited]
    foreach net $under {
      dict set edited [$net getName] $net
    }
    puts "HOLD ECO nets with M1 wiring under changed cells, released: [llength $under] ([lmap net $under {$net getName}])"
  }
  dict for {name net} $edited {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_lines $work/edited_nets.txt [lsort [dict keys $edited]]
  puts [format "HOLD ECO cells added %d, moved %d, resized %d; nets edited %d" $added $moved $resized [dict size $edited]]
  write_lines $work/length_before.txt [list $length_before]

  # HELD-NET METHOD
  # The edited nets are routed in a session of their own, so this step ends
  # with the placed DEF.
  if {$method eq "held"} {
    write_def $work/placed.def
    exit
  }
  global_route -end_incremental -congestion_report_file $work/congestion.rpt

  # DETAILED ROUTE
  # A stop on a pin without an access point (DRT-1231) releases the wires of
  # the nets it names, at most twice.
  for {set try 0} {1} {incr try} {
    if {![catch {detailed_route -output_drc $work/drc.rpt -verbose 1} message]} {
      break
    }
    if {$try == 2 || ![string match *DRT-1231* $message]} {
      write_db $out.failed.odb
      error "HOLD ECO route stopped: $message"
    }
    set names {}
    foreach word [drt_1231_pins $work/route.log] {
      set iterm [$block findITerm [string trim $word {'",.}]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set edited [$net getName] $net
        lappend names [$net getName]
      }
    }
    if {[llength $names] == 0} {
      write_db $out.failed.odb
      error "HOLD ECO route stopped on DRT-1231 without a net to release: $message"
    }
    puts "HOLD ECO DRT-1231, wires released on: $names"
  }
  set markers [drt::detailed_route_num_drvs]

  # ANTENNAS
  # The kit's technology file has no antenna rules, so repair runs only where
  # the check finds something, as in the base ECO.
  if {[check_antennas -report_file $work/antennas.rpt] > 0} {
    repair_antennas -iterations 3 -ratio_margin 20
    detailed_route -output_drc $work/drc.rpt -verbose 1
    set markers [drt::detailed_route_num_drvs]
  }
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {$markers > 0 || [llength $open] > 0} {
    write_db $out.failed.odb
    error "HOLD ECO route left $markers markers and [llength $open] open nets ([lrange $open 0 9])"
  }
  write_lines $work/edited_nets.txt [lsort [dict keys $edited]]
}

# FINISH STEP OF HELD METHOD
if {$step eq "finish"} {
  foreach lef $env(LEF_FILES) {
    read_lef $lef
  }
  read_def $work/spliced.def
  set block [ord::get_db_block]
  # The platform's via resistances (setRC.tcl, in the libraries' units) go
  # into the technology that extraction reads, as in every other session
  # whose database is extracted; without them the vias read 0 ohm.
  foreach lib $env(LIB_FILES) {
    read_liberty $lib
  }
  source $env(PLATFORM_DIR)/setRC.tcl
  # A database read from DEF has no global connection rules, and global_connect
  # below then ties no supply pin; the floorplan stage's rules are set again.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "HOLD ECO finish: [llength $open] open nets ([lrange $open 0 9])"
  }

  # RULES BETWEEN ROUTED AND HELD WIRES
  # A counted marker ends the step without results, and the round is routed
  # again: a marker apart from the places avoided so far becomes a place to
  # avoid, and the held nets of a marker at a place already avoided, written to
  # keep_next.txt here, are kept routed as regular nets so that the router keeps
  # every rule against them (flow/hold_avoid.py, runs/32_hold_eco_rules.rst).
  if {[$block getGCellGrid] eq "NULL"} {
    error "HOLD ECO finish: the DEF read back has no GCell grid for the rule check"
  }
  set routed {}
  foreach name [concat [read_lines $work/edited_nets.txt] [read_lines $work/kept.txt]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "HOLD ECO finish: routed net $name is not in the DEF"
    }
    dict set routed $name $net
  }
  set markers [rule_check $block $routed [read_lines $work/changed_cells.txt] $work]
  # Each counted marker goes with its layer, box and nets into
  # markers_next.txt, from which flow/hold_avoid.py takes the next route's
  # places to avoid.
  set lines {}
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 sources
    set names [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
    lappend lines [join [list $layer $x0 $y0 $x1 $y1 {*}$names] " "]
  }
  write_lines $work/markers_next.txt $lines
  set keep {}
  foreach marker $markers {
    puts "HOLD ECO rule marker: $marker"
    foreach source [lindex $marker end] {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $routed $name]} {
          dict set keep $name 1
        }
      }
    }
  }
  # A marker between routed nets alone names the kept nets in it, which the
  # next route takes afresh (flow/hold_eco.sh).
  if {[llength $markers] > 0 && [dict size $keep] == 0} {
    set edited_names [read_lines $work/edited_nets.txt]
    foreach marker $markers {
      foreach source [lindex $marker end] {
        set name [string range $source 4 end]
        if {[string match net:* $source] && [dict exists $routed $name] && $name ni $edited_names} {
          dict set keep $name 1
        }
      }
    }
  }
  write_lines $work/keep_next.txt [lsort [dict keys $keep]]
  if {[llength $markers] > 0} {
    if {[dict size $keep] == 0} {
      error "HOLD ECO finish: [llength $markers] rule markers on routed nets and changed cells, and no held net that they name"
    }
    puts "HOLD ECO finish: [llength $markers] rule markers, [dict size $keep] nets to keep routed or route afresh in the next route ([dict keys $keep])"
    exit
  }
  if {[check_antennas -report_file $work/antennas.rpt] > 0} {
    error "HOLD ECO finish: antenna violations, see $work/antennas.rpt"
  }
}

# WIRE LENGTH
set length_before [lindex [read_lines $work/length_before.txt] 0]
set length_after [wire_length $block]
set dbu [$block getDbUnitsPerMicron]
puts [format "HOLD ECO wire length %+.1f um (%.1f to %.1f um)" [expr {($length_after - $length_before) / double($dbu)}] \
  [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]

# FILL AND SUPPLIES
set fillers {}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^FILLER(xp5)?_ASAP7_75t_} $name]} {
      lappend fillers $name
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
      lappend physical $name
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# RESULTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $physical $out.v
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
