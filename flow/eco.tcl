set step $env(ECO_STEP)
set mode [dict get {func func shift shift complete shift report ""} $step]
if {$step eq "report"} {
  set mode $env(ECO_MODE)
}
set sdc [expr {$mode eq "func" ? $env(SDC_FILE) : $env(SHIFT_SDC_FILE)}]
set cells $env(BUILD)/6_eco_cells.txt
set input_spef $env(BUILD)/6_eco_input.spef

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
switch $step {
  func {read_db $env(ECO_INPUT)}
  shift {read_db $env(BUILD)/6_eco_func.odb}
  complete {read_db $env(BUILD)/6_eco_routed.odb}
  report {read_db $env(ECO_DB)}
}
set block [ord::get_db_block]
set_routing_layers -signal M1-M7 -clock M4-M7
source $env(PLATFORM_DIR)/setRC.tcl

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "%s %s %s setup %.1f ps, hold %.1f ps" $title $::mode $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end -digits 1
  }
  report_tns -digits 1
}

# PARASITICS
# The timer is annotated from a written SPEF, read once per corner, because
# an extraction in the session is not what sign-off reads. The shift pass
# reads the input's SPEF, so the nets of the func pass's cells have no
# parasitics there.
switch $step {
  func {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $input_spef
    read_parasitics $input_spef
  }
  shift - complete {
    read_parasitics $input_spef
  }
  report {
    read_parasitics $env(ECO_SPEF)
  }
}

# CONSTRAINTS
# The SDC is read after the parasitics, because its mean clock arrivals pick
# their reference pins from the arrivals at read time, as sign-off does.
# Read before, they chose pins from clock nets without parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$step eq "report"} {
  report_corners $env(ECO_TITLE)
  report_check_types -max_slew -max_capacitance -violators -digits 1
  if {$env(ECO_DB) eq "$env(BUILD)/6_eco.odb" && $mode eq "func" && [sta::worst_slack -scene slow -max] < 0} {
    foreach suffix {odb def v spef} {
      file rename -force $env(BUILD)/6_eco.$suffix $env(BUILD)/6_eco_failed.$suffix
    }
    error "ECO left setup at SS below zero, results renamed 6_eco_failed"
  }
  exit
}

report_corners [expr {$step eq "func" ? "BEFORE ECO" : "BEFORE SHIFT PASS"}]

# HOLD REPAIR
# A delay cell in front of each endpoint that repair_timing leaves behind
# (RSZ-0064), unless it is a port or has under 50 ps of setup slack to give.
# All names are taken before any pin is looked up again, because a property
# read updates the timer and the remaining found paths then crash this
# OpenROAD.
proc mend_hold {} {
  for {set round 0} {$round < 3} {incr round} {
    set names [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
                            -endpoint_path_count 1] {get_full_name [$path pin]}]
    set pins {}
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin slack_max] >= 50} {
        dict set pins $name $pin
      }
    }
    if {[dict size $pins] == 0} {
      return
    }
    dict for {name pin} $pins {
      set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_hold -net_name eco_hold_net]
      puts "ECO delay cell [get_full_name $buffer] before $name"
    }
  }
}

if {$step eq "func"} {
  remove_fillers
  set channel [open $cells w]
  foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $channel

  # CLOCK SLEW
  # A clock net with more than 55 ps of slew at a clock pin at SS, which is
  # close to its slew at TT, is split. A copy of its driver takes the eastern
  # half of its loads, and each driver moves to the centre of its own loads.
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  set slow_nets {}
  foreach pin $pins {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 55.0} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set slow_nets [$net getName] $net
    }
  }
  set split 0
  dict for {name net} $slow_nets {
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set half [expr {[llength $loads] / 2}]
    set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_split_$split]
    set output [odb::dbNet_create $block eco_clock_split_net_$split]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach load [lrange $loads $half end] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    foreach {inst part} [list $driver [lrange $loads 0 [expr {$half - 1}]] $copy [lrange $loads $half end]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 0}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part]))}]
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
    }
    puts "ECO clock net $name split, [llength $loads] loads"
    incr split
  }
  global_connect

  # TEST ENABLE SLEW
  # scan_en and test_mode are held by case analysis in both modes, and
  # repair_design leaves their nets alone, though sign-off judges their slew.
  # The tree stage's gate clones hang on the gates' test enable nets, and on
  # two of them the slew reached 442 ps at SS against 320. Design rules are
  # repaired once here with the test inputs released, with the 30% slew
  # margin for the reroute that the shift pass explains.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set delay_cells [get_lib_cells */HB*]
  set_dont_use $delay_cells
  repair_design -slew_margin 30 -cap_margin 10
  unset_dont_use $delay_cells
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # SETUP MARGIN FOR THE REROUTE
  # On the one-entry buffer's layout the reroute took 13.8 ps of func setup
  # at SS from the core reset network, leaving 9.6 ps (runs/36_release_run.rst),
  # so func setup is repaired to the 15 ps target plus that loss.
  repair_timing -setup -setup_margin 30

  repair_timing -hold -setup_margin 5 -hold_margin 10 -max_buffer_percent 5
  mend_hold
  report_corners "AFTER FUNC PASS"
  write_db $env(BUILD)/6_eco_func.odb
  exit
}

if {$step eq "shift"} {
  # CELLS OF THE FUNC PASS
  # Cells added or resized in the func pass are nudged by one site inside the
  # incremental window, so that the global router takes their nets as changed.
  set before {}
  set channel [open $cells]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set before [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel

  proc changed_insts {} {
    set changed {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $::before $name] || [dict get $::before $name] ne $now} {
        lappend changed $inst
      }
    }
    return $changed
  }

  global_route -start_incremental
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [changed_insts] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
  }

  # The shift constraints bound the reset pins through the test bypass to one
  # core period across the whole reset network. The reroute took 35.3 ps of
  # that on the one-entry buffer's layout, down to -17.1 ps
  # (runs/36_release_run.rst), so shift setup is repaired with that loss over
  # the 15 ps target.
  repair_timing -setup -setup_margin 50

  repair_timing -hold -setup_margin 5 -hold_margin 10 -max_buffer_percent 5
  mend_hold

  # MARGINS FOR THE REROUTE
  # The client ports' budgets follow a register of each receive clock (the
  # mean arrival's reference pin), and in the fifth tree attempt that was a
  # FIFO entry register behind a gate feed that the func pass had split.
  # This pass has no parasitics for the split nets and keeps the stale ones
  # of the nets they came from, so after the reroute the capture inputs had
  # 5.8 to 24.3 ps less shift hold at FF than the pass had seen (22.0 ps
  # median; sign-off read -0.36 ps where the pass saw 15.3 ps). Capture
  # inputs under 30 ps therefore get a delay cell; their func setup slack is
  # over 580 ps at SS. The same reroute raised the slew of nets over 150 ps by up to 40%
  # (a NOR2x1's net went from 263 to 339 ps against 320), so slew is repaired
  # with a 30% margin here and in the func pass.
  set pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^g_lane\\?\[\d\\?\]\.u_lane\.u_capture\.} $name]} continue
    set pin [sta::find_pin $name/D]
    if {$pin ne "" && $pin ne "NULL" && [get_property $pin slack_min] < 30 && [get_property $pin slack_max] >= 50} {
      dict set pins $name/D $pin
    }
  }
  dict for {name pin} $pins {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_port_hold -net_name eco_port_hold_net
  }
  puts "ECO [dict size $pins] capture inputs under 30 ps took a delay cell"

  # The delay cells are buffers to the resizer, and it strung two HB1xp67 as
  # repeaters on the scan_in[3] net, which cost 75 ps of func setup at SS.
  set delay_cells [get_lib_cells */HB*]
  set_dont_use $delay_cells
  repair_design -slew_margin 30 -cap_margin 10
  unset_dont_use $delay_cells

  # PLACEMENT
  # Unchanged cells are locked, so that legalizing moves only new and resized
  # cells and every other net keeps a guide that fits it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before $name] eq $now} {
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

  # WIRES TO REROUTE
  # The router rips up routed nets that the ECO never touched wherever its
  # repair reaches, and such a net can then stop it with a pin that has no
  # access point (DRT-1231). Every signal wire is therefore destroyed, and all
  # nets are routed again from their guides, which stay as they were except
  # for the nets of changed cells. Clock wires go too, because kept ones got
  # new guides from the full global route below, and the router laid a
  # second route over them and stopped on DRT-0206.
  set changed [changed_insts]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set rerouted 0
  if {[llength $changed] > 0} {
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL"} continue
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $env(BUILD)/6_eco_congestion.rpt

  # The incremental route gave no guide to 125 nets that the func pass had
  # made in its own session, and the router left them open. With the signal
  # wires gone, a full global route with the route stage's settings guides
  # them all.
  if {$rerouted > 0} {
    set_global_routing_layer_adjustment M1 0.8
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5 0.15
    set_global_routing_layer_adjustment M6 0.15
    set_global_routing_layer_adjustment M7 0.15
    global_route -congestion_report_file $env(BUILD)/6_eco_congestion.rpt
  }
  puts "ECO [llength $changed] cells changed, [dict size $touched] nets touched, $rerouted wires destroyed"

  # DETAILED ROUTE
  # The kit's technology file has no antenna rules, so repair only runs where
  # the check finds something.
  set markers 0
  if {[llength $changed] > 0} {
    detailed_route -output_drc $env(BUILD)/6_eco_drc.rpt -verbose 1
    set markers [drt::detailed_route_num_drvs]
    if {[check_antennas -report_file $env(BUILD)/6_eco_antennas.rpt] > 0} {
      repair_antennas -iterations 3 -ratio_margin 20
      detailed_route -output_drc $env(BUILD)/6_eco_drc.rpt -verbose 1
      set markers [drt::detailed_route_num_drvs]
    }
  }
  puts "ECO route markers $markers"
  write_db $env(BUILD)/6_eco_routed.odb
  exit
}

# ROUTE COMPLETION
# The nets of buffers that the shift pass adds can come out of the incremental
# global route without a guide, and detailed routing then leaves them open.
# Each such buffer moves by one site inside a new incremental window, the
# wires of its other nets go, and the router completes them.
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $net
  }
}
set markers 0
if {[llength $open_nets] > 0} {
  remove_fillers
  global_route -start_incremental
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved {}
  foreach net $open_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $moved [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site_width}] $y
        dict set moved [$inst getName] $inst
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [dict values $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $env(BUILD)/6_eco_drc.rpt -verbose 1
  set markers [drt::detailed_route_num_drvs]
}
puts "ECO [llength $open_nets] open nets completed, route markers $markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
  write_db $env(BUILD)/6_eco_failed.odb
  error "ECO route left $markers markers or open nets, see 6_eco_drc.rpt"
}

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
# The database and the DEF come before extraction, which drops the router's
# patches.
write_db $env(BUILD)/6_eco.odb
write_def $env(BUILD)/6_eco.def
write_verilog -remove_cells $physical $env(BUILD)/6_eco.v
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/6_eco.spef
