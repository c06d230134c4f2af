# LIBRARIES BY CORNER
# Repair after the tree sees setup at SS and hold at both corners. The SRAMs
# have one typical view, which stands in at each corner.
define_corners slow fast
foreach lib $env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "%s %s setup %.1f ps, hold %.1f ps" $title $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format end -digits 1
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end -digits 1
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

if {$env(ROUTE_STEP) eq "global"} {
  read_db $env(BUILD)/4_grid.odb
  set ::clock_tree_built 1
  read_sdc $env(SDC_FILE)
  source $env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]

  # ROUTING LAYERS
  set_routing_layers -signal M1-M7 -clock M4-M7

  # LAYER ADJUSTMENTS
  # M1 holds the cells' pins and M2 their followpin rails, so both are kept
  # mostly for pin access. The south band is fullest on M2 to M4. The buses
  # that cross the macro row run on M3 to M5 in the channels and gaps, and on
  # M5 to M7 over the macros, whose blockage covers M1 to M4. M5 to M7 keep
  # most of their tracks, so that wires move up off the crowded lower layers.
  set_global_routing_layer_adjustment M1 0.8
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5 0.15
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15

  # GLOBAL ROUTE
  # Any overflow stops the stage. The failed database and the congestion
  # report are kept for the congestion map.
  pin_access
  if {[catch {global_route -congestion_report_file $env(BUILD)/5_1_congestion.rpt -verbose} message]} {
    write_db $env(BUILD)/5_1_grt_failed.odb
    error "global route overflows, see 5_1_congestion.rpt: $message"
  }

  # REPAIR WITH GLOBAL-ROUTE PARASITICS
  estimate_parasitics -global_routing
  report_corners "GLOBAL ROUTE BEFORE REPAIR"
  repair_design
  repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -max_buffer_percent 10

  # The first pass can leave a few hold endpoints (RSZ-0064), which a second
  # pass on its own clears.
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 10 -max_buffer_percent 10
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $env(BUILD)/5_1_congestion_repair.rpt
  check_placement -verbose

  # Repair buffers come without supply connections.
  global_connect

  # ANTENNAS
  # The kit's technology file has no antenna rules, so a repair is only run
  # where the check finds something.
  if {[check_antennas -report_file $env(BUILD)/5_1_antennas.rpt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_antennas -report_file $env(BUILD)/5_1_antennas.rpt
  }

  estimate_parasitics -global_routing
  report_corners "GLOBAL ROUTE"
  report_design_area
  write_db $env(BUILD)/5_1_grt.odb
  exit
}

# DETAILED ROUTE
read_db $env(BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}
set_routing_layers -signal M1-M7 -clock M4-M7
puts "THREADS [ord::thread_count]"
detailed_route -output_drc $env(BUILD)/5_route_drc.rpt -output_maze $env(BUILD)/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ANTENNAS AFTER ROUTING
if {[check_antennas -report_file $env(BUILD)/5_route_antennas.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route -output_drc $env(BUILD)/5_route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $env(BUILD)/5_route_antennas.rpt
}

# CHECKS
# A routed database with markers or open nets is kept under another name, so
# that make never takes it for a finished stage.
puts "ROUTE violations $violations"
if {$violations > 0 || ![design_is_routed -verbose]} {
  write_db $env(BUILD)/5_route_failed.odb
  error "detailed route left $violations violations or open nets, see 5_route_drc.rpt"
}
report_design_area
write_db $env(BUILD)/5_route.odb

# TIMING AFTER ROUTE
# Extraction drops the router's patches, so it follows write_db. The timer is
# annotated from the written SPEF, because in-session extraction left it some
# 90 ps optimistic against sign-off on the same database.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $env(BUILD)/5_route.spef
}
report_corners "ROUTED"
