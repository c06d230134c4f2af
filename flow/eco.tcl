define_corners slow fast
foreach lib $env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $env(BUILD)/6_final.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M1-M7 -clock M4-M7
set block [ord::get_db_block]

# The shift paths need hold repair too, so scan_en is released from its case.
# test_mode stays at 0, because its reset bypass would time the raw reset pins
# to the outputs as functional paths (700 ps short at hreadyout).
unset_case_analysis [get_ports scan_en]

# PARASITICS
# Sign-off's extraction when ECO_PARASITICS names its folder (SS.spef and
# FF.spef), else the flow's own views.
foreach {corner name} {slow SS fast FF} {
  if {[info exists env(ECO_PARASITICS)] && $env(ECO_PARASITICS) ne ""} {
    set spef $env(ECO_PARASITICS)/$name.spef
  } else {
    set spef $env(BUILD)/views/rate_transcoder_$name.spef
  }
  read_spef -corner $corner $spef
}

proc violations {} {
  set count 0
  foreach corner {slow fast} {
    if {[sta::worst_slack -scene $corner -max] < 0} { incr count }
    if {[sta::worst_slack -scene $corner -min] < 0} { incr count }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "%s %s setup %.1f ps, hold %.1f ps" $title $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end -digits 1
  }
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}

report_corners "BEFORE ECO"

# A clean database passes through unchanged.
if {[violations] == 0} {
  puts "ECO nothing to repair"
  write_db $env(BUILD)/6_eco.odb
  write_def $env(BUILD)/6_eco.def
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $env(BUILD)/6_eco.spef
  exit
}

# REPAIR
# Cells that keep their master and place are the ones whose wires stay.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# WIRES OF TOUCHED NETS
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $env(BUILD)/6_eco_congestion.rpt
puts "ECO [dict size $touched] nets rerouted"

# DETAILED ROUTE
# The kit's technology file has no antenna rules, so repair only runs where
# the check finds something.
detailed_route -output_drc $env(BUILD)/6_eco_drc.rpt -verbose 1
if {[check_antennas] > 0} {
  repair_antennas -iterations 3 -ratio_margin 20
  detailed_route -output_drc $env(BUILD)/6_eco_drc.rpt -verbose 1
}
set markers [drt::detailed_route_num_drvs]
if {$markers > 0 || ![design_is_routed -verbose]} {
  write_db $env(BUILD)/6_eco_failed.odb
  error "ECO route left $markers violations or open nets, see 6_eco_drc.rpt"
}

# FILL AND SUPPLIES
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $env(BUILD)/6_eco.odb
write_def $env(BUILD)/6_eco.def

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/6_eco.spef
report_corners "AFTER ECO"
