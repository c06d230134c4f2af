foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design rate_transcoder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# CELL AREA FROM THE NETLIST
# Every flop outside the synchronisers becomes a scan flop in placement, so
# the core is sized for the scan netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]
      && ![regexp $env(SYNC_FLOP_PATTERN) [$inst getName]]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set cell_area [expr {$cell_area + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# CORE SIZE
# The outline was frozen with the RTL (doc/specification.rst, Floorplan).
# Added buffers and a new synthesis must not move it, so the netlist's size
# is only reported against it.
set core_width 399.06
set core_height 99.90
set rows [expr {int($core_height / $row_height)}]
set tap_area [expr {$rows * ($core_width / 100.0 + 2) * 0.108 * $row_height}]
puts [format "FLOORPLAN cells %.1f taps %.1f macros %.1f um2, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $tap_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]

# DIE AND ROWS
set margin_x [expr {25 * $site_width}]
set margin_y [expr {5 * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

# SUPPLIES
# The grid itself is drawn after the clock tree (flow/grid.tcl).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $env(BUILD)/2_floorplan.odb
