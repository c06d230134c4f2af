# TRIAL ROUTE OF A TIMING ECO (record 28)
# One ECO round on a scratch copy of the signed-off database: about 100
# delay cells on real hold endpoints at FF in func, routed by the method of
# sign-off's notes on ECO rounds (incremental global and detailed route).
# The placed DEF is written before the route, for the held-net route of the
# same placement. TRIAL names the scratch folder, N the number of cells. Run
# from the project's root with the flow's libraries exported, 14 threads;
# runs/probes/hold_eco_trial.sh runs both routes and the DEF comparisons.
set dir $env(TRIAL)
set count [expr {[info exists env(N)] ? $env(N) : 100}]
set start [clock seconds]
proc stamp {what} {
  puts [format "TRIAL %6d s  %s" [expr {[clock seconds] - $::start}] $what]
}

define_corners slow fast
foreach lib $env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db build/flow/6_eco.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner build/flow/6_eco.spef
}
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M1-M7 -clock M4-M7
foreach {layer adjustment} {M1 0.8 M2 0.5 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
stamp "read"

# ENDPOINTS
# The worst hold endpoints at FF that are cell pins with 50 ps of setup.
# Names are taken before any property is read (see flow/eco.tcl).
set names [lmap path [find_timing_paths -path_delay min -scenes fast -slack_max 30 \
                        -group_path_count 5000 -endpoint_path_count 1] {get_full_name [$path pin]}]
set pins {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_property $pin slack_max] >= 50} {
    lappend pins [list $name [get_property $pin slack_min]]
  }
}
set pins [lrange [lsort -real -index 1 $pins] 0 [expr {$count - 1}]]
puts "TRIAL [llength $pins] endpoints, hold at FF from [lindex $pins 0 1] to [lindex $pins end 1] ps"

# ROUND
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
stamp "incremental window opened"
foreach item $pins {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins [lindex $item 0]] \
    -buffer_name trial_hold -net_name trial_hold_net
}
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
global_connect
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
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
set destroyed 0
dict for {name net} $edited {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "TRIAL [llength $changed] cells changed, [dict size $edited] nets edited, $destroyed wires destroyed"
# The placed DEF and the edited nets serve the held-net route of the same
# placement (flow/hold_held_route.tcl), run after this session.
write_def $dir/placed.def
set channel [open $dir/edited_placed.txt w]
puts $channel [join [lsort [dict keys $edited]] \n]
close $channel
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
stamp "incremental global route closed"

# The error returned to Tcl holds only the message's ID, so the pins that
# DRT-1231 names are read from this session's log.
proc drt_1231_pins {log} {
  set channel [open $log]
  set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  return [lsort -unique [lmap {line pin} $pins {set pin}]]
}

# DETAILED ROUTE
# After a stop on a pin without access (DRT-1231), the nets it names lose
# their wires, at most twice.
for {set try 0} {$try < 3} {incr try} {
  if {![catch {detailed_route -output_drc $dir/drc.rpt -verbose 1} message]} {
    break
  }
  stamp "detailed route stopped: $message"
  if {$try == 2 || ![regexp {DRT-1231} $message]} {
    write_db $dir/trial_failed.odb
    error "trial route stopped: $message"
  }
  set names {}
  foreach word [drt_1231_pins $dir/trial.log] {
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
  puts "TRIAL DRT-1231 nets released: $names"
}
set markers [drt::detailed_route_num_drvs]
stamp "detailed route ended with $markers markers"
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "TRIAL $open open nets"
set channel [open $dir/edited_nets.txt w]
puts $channel [join [lsort [dict keys $edited]] \n]
close $channel
write_db $dir/trial.odb
write_def $dir/trial.def
stamp "written"
