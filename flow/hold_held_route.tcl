# ROUTE OF THE EDITED NETS ALONE, WITH EVERY OTHER NET HELD
# The special-net method of sign-off's notes on ECOs: in a scratch session
# read from the DEF (the router crashes on this from the database), every
# routed signal net that the round did not edit becomes a special net whose
# shapes are special wires, so the router sees it as a fixed obstacle and
# cannot rip it up. The router keeps fewer rules against special wires than
# against routed ones (corner and end-of-line spacing), so the nets that the
# finish step's rule check names stay regular, with their wires, in the
# next route of the round (HELD_KEEP). Only the edited nets are then routed, globally and in
# detail, and the DEF written here serves for their wiring alone, which
# flow/def_splice.py takes into the round's own DEF.
#
# HELD_DEF   the round's DEF after placement, edited nets without wires
# HELD_NETS  the edited nets, one a line, without wires in HELD_DEF
# HELD_KEEP  nets that keep their wires and stay regular, from the finish
#            step's rule check of an earlier route
# HELD_OUT   the DEF to write
# LEF_FILES  the flow's LEF files
set block_def $env(HELD_DEF)
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $block_def
set block [ord::get_db_block]
set tech [$block getTech]

set edited {}
set channel [open $env(HELD_NETS)]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    dict set edited $line 1
  }
}
close $channel
# NETS KEPT ROUTED
# One a line: nets that the finish step's rule check found against the
# wiring of the edited nets in an earlier route of this round
# (flow/hold_eco.tcl). They stay regular nets with their wires, so the
# router keeps every rule between them and the edited nets and may move
# them; every other net is held.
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

# HELD NETS
# Each shape of the wire, segment, patch or via, becomes a box of a special
# wire at the same place; a via keeps its definition and origin.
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
# The same layers and adjustments as the flow's route stage; no timing is read.
set_routing_layers -signal M1-M7 -clock M4-M7
foreach {layer adjustment} {M1 0.8 M2 0.5 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file rootname $env(HELD_OUT)]_congestion.rpt
detailed_route -output_drc [file rootname $env(HELD_OUT)]_drc.rpt -verbose 1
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
if {$markers > 0 || [llength $open] > 0} {
  error "HOLD ECO held route left $markers markers and [llength $open] open nets ([lrange $open 0 9])"
}
write_def $env(HELD_OUT)
