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
# corner and end-of-line spacing among them. The nets that the finish step's
# rule check named stay regular with their wires, so that the router keeps
# every rule between them and the edited nets.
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
# Held or kept nets that a marker names are kept routed or routed afresh in
# the next try, since the router cannot move a special wire.
if {$markers > 0 && ![llength $open]} {
  set report [open [file rootname $env(HELD_OUT)]_drc.rpt]
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {![dict exists $edited $name] || [dict exists $released $name]} {
      dict set names $name 1
    }
  }
  close $report
  set channel [open [file rootname $env(HELD_OUT)]_keep.txt w]
  puts -nonewline $channel [join [dict keys $names] \n]
  close $channel
  puts "HOLD ECO held route: nets in markers, kept or routed afresh in the next try: [dict keys $names]"
}
if {$markers > 0 || [llength $open] > 0} {
  error "HOLD ECO held route left $markers markers and [llength $open] open nets ([lrange $open 0 9])"
}
# The held nets are special in this DEF, so flow/def_splice.py takes only the
# routed nets' wiring from it.
write_def $env(HELD_OUT)
