# LEF AND DEF
set block_def $env(HELD_DEF)
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
# The design is read from the DEF, because the router crashes on nets held as
# special wires in a session read from the database.
read_def $block_def
set block [ord::get_db_block]
set tech [$block getTech]

# EDITED NETS
set edited {}
set channel [open $env(HELD_NETS)]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    dict set edited $line 1
  }
}
close $channel
# NETS KEPT ROUTED
# The router keeps fewer rules against special wires than against routed ones,
# corner and end-of-line spacing among them. A held net named by a marker at a
# place that an earlier try avoided already (flow/hold_avoid.py) stays regular
# with its wires, so that the router keeps every rule between it and the
# edited nets.
set kept {}
set channel [open $env(HELD_KEEP)]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    set net [$block findNet $line]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      error "HOLD ECO held route: net $line to keep is not a routed regular net of the DEF"
    }
    dict set kept $line 1
  }
}
close $channel
# Kept nets that a marker of an earlier try named again are routed afresh.
set released {}
if {[info exists env(HELD_RELEASE)] && [file exists $env(HELD_RELEASE)]} {
  set channel [open $env(HELD_RELEASE)]
  foreach line [split [read $channel] \n] {
    if {$line ne "" && [dict exists $kept $line]} {
      odb::dbWire_destroy [[$block findNet $line] getWire]
      dict unset kept $line
      dict set edited $line 1
      dict set released $line 1
    }
  }
  close $channel
}

# PLACES TO AVOID
# The router keeps fewer rules against special wires than against routed ones,
# corner and end-of-line spacing among them. A place where an earlier try's
# wire broke such a rule against a held wire is an obstruction on its layer,
# grown by the layer's pitch, so that the edited nets are routed clear of it
# and the held wire stays where it is. The obstructions stay in this session.
set avoided 0
if {[info exists env(HELD_AVOID)] && [file exists $env(HELD_AVOID)]} {
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $env(HELD_AVOID)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "HOLD ECO held route: place to avoid on $name, which is not a routing layer"
    }
    set grow [$layer getPitch]
    odb::dbObstruction_create $block $layer [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
      [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]
    incr avoided
  }
  close $channel
}
puts "HOLD ECO held route: $avoided places to avoid"

# HELD NETS
# Every routed net that is neither edited nor kept becomes a special net, so
# that the router sees its wires as fixed shapes and cannot rip them up.
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $edited [$net getName]]} {
    if {$wire ne "NULL"} {
      error "HOLD ECO held route: edited net [$net getName] still has a wire"
    }
    continue
  }
  if {$wire eq "NULL" || [dict exists $kept [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "HOLD ECO held route: $held nets held as special wires ($boxes shapes), [dict size $edited] nets to route, [dict size $kept] nets kept routed beside them"

# ROUTE
# The layers and adjustments match the flow's route stage. No timing is read.
set_routing_layers -signal M1-M7 -clock M4-M7
foreach {layer adjustment} {M1 0.8 M2 0.5 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file rootname $env(HELD_OUT)]_congestion.rpt
# A try ends after ten iterations: markers that the router cannot clear against
# held wiring stay put through its later iterations, and the next try, with the
# nets that they name routed, is the way out.
detailed_route -output_drc [file rootname $env(HELD_OUT)]_drc.rpt -verbose 1 -droute_end_iter 10
set markers [drt::detailed_route_num_drvs]
set open {}
dict for {name value} $edited {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "HOLD ECO held route: edited net $name is not in the DEF"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
puts "HOLD ECO held route: $markers markers, [llength $open] open edited nets"
# MARKERS
# A marker on an obstruction lies at a place to avoid, which only this session
# holds: it is listed and not counted, and the finish step's rule check, which
# reads the spliced wiring without obstructions, judges that place. Every other
# marker goes with its layer, box and nets into the _markers.txt file, from
# which flow/hold_avoid.py takes the next try's places to avoid.
set counted 0
if {$markers > 0} {
  set report [open [file rootname $env(HELD_OUT)]_drc.rpt]
  set text [read $report]
  close $report
  set found [regexp -all -line {^violation type:} $text]
  set lines {}
  set parsed 0
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    incr parsed
    if {[string match *obstruction:* $sources]} {
      puts "HOLD ECO held route: marker at a place to avoid, not counted: $type $layer $x0 $y0 $x1 $y1 $sources"
      continue
    }
    incr counted
    set names [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    lappend lines [join [list $layer $x0 $y0 $x1 $y1 {*}$names] " "]
  }
  if {$parsed != $found} {
    error "HOLD ECO held route: $found markers in the report, $parsed read"
  }
  set channel [open [file rootname $env(HELD_OUT)]_markers.txt w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}
if {$counted > 0} {
  puts "HOLD ECO held route: $counted markers counted:"
  foreach line $lines {
    puts "HOLD ECO held route marker: $line"
  }
}
if {$counted > 0 || [llength $open] > 0} {
  error "HOLD ECO held route left $counted markers and [llength $open] open nets ([lrange $open 0 9])"
}
# The held nets are special in this DEF, so flow/def_splice.py takes only the
# routed nets' wiring from it.
write_def $env(HELD_OUT)
