read_db $env(BUILD)/2_floorplan.odb
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08
global_connect

# SCAN FLOPS
# scan_replace fails on this library, so each plain flop outside the
# synchronisers is swapped for the scan flop of the same drive by hand. Until
# the chains are stitched, SI takes the flop's own output, which loads it as
# the chain will.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_L$} [[$inst getMaster] getName]]
      && ![regexp $env(SYNC_FLOP_PATTERN) [$inst getName]]} {
    lappend plain_flops $inst
  }
}
foreach inst $plain_flops {
  regexp {x([0-9])_} [[$inst getMaster] getName] -> drive
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
}
global_connect
puts "SCAN replaced [llength $plain_flops] flops"

# The constraints name flops, so they are read after the swap.
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M1-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.55

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "UTILIZATION after global placement %.1f%% (%.0f of %.0f um2)" \
  [expr {100.0 * $placed_area / $core_area}] $placed_area $core_area]

# REPAIR AND LEGALISATION
# The functional constraints hold scan_en and test_mode at 0, and repair
# leaves constant nets alone, so the cases are lifted while their fanout is
# buffered. The slew margin covers the moves of legalisation, which left a
# few pins 2% over the limit without it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]

# PORT BUFFERS
# Every signal port gets its own buffer at the pin, so that the port budgets
# and the neighbours see one known driver or load. The clock ports are left
# to their root buffers, and the scan inputs, which drive nothing until the
# chains are stitched, get theirs in the scan stage.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers come without supply connections.
global_connect

# REPORTS
estimate_parasitics -placement
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 hclk} {
  puts "REGISTERS $clock [llength [all_registers -clock $clock -cells]]"
}
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 hclk} {
  set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "TIMING %s WNS %.1f TNS %.1f ps, %d of %d endpoints failing" $clock \
    [get_property [lindex $paths 0] slack] $total $failing [llength $paths]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $env(BUILD)/3_place.odb
