read_db $env(REPORT_ODB)
define_corners slow fast
foreach lib $env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach corner {slow fast} {
  read_spef -corner $corner $env(REPORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $env(REPORT_SDC)

# SLACK BY CORNER
set mode [file rootname [file tail $env(REPORT_SDC)]]
foreach corner {slow fast} {
  puts [format "REPORT %s %s setup %.1f ps, hold %.1f ps" $mode $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  report_checks -scenes $corner -path_delay max -group_path_count 1 -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 1 -digits 1
}
report_check_types -max_slew -max_capacitance -violators -max_count 20
