read_db $env(BUILD)/4_cts_func.odb
define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M1-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_hold {title} {
  foreach corner $::env(CORNERS) {
    puts [format "%s shift %s setup %.1f ps, hold %.1f ps" $title $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}

# SHIFT HOLD
# Shift gives the receive ports a minimum input delay of 0 and clocks every
# chain at 100 MHz, so its hold paths are the capture inputs and the scan
# inputs. The functional pass cannot see the first, so the shift constraints
# take a pass of their own. With scan_en held high the functional data pins
# are not timed here, so the buffers land only on shift paths.
report_hold "SHIFT BEFORE"
report_checks -path_delay min -group_path_count 3 -digits 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_hold "SHIFT AFTER"
report_checks -path_delay min -group_path_count 3 -digits 1
report_design_area

write_db $env(BUILD)/4_cts.odb
