# SETUP MARGIN BY VT
# The base ECO's reroute can take a long path below the 15 ps of setup that
# the block keeps at SS. Each RVT cell on such a path takes its LVT twin,
# which has the same footprint and pins, so no wire changes and the SPEF
# stays valid. SLVT is never used.
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(VT_IN)
read_spef $env(VT_SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set floor 15.0
set db [ord::get_db]
set swapped 0
puts [format "HOLD ECO vt %s before: worst setup %.2f ps at SS" $env(MODE) [sta::worst_slack -max]]
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000 -endpoint_path_count 1]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L twin]} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      puts "HOLD ECO vt $env(MODE) [$inst getName] $name to $twin"
      incr count
    }
  }
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts [format "HOLD ECO vt %s after: worst setup %.2f ps at SS, %d cells swapped" $env(MODE) [sta::worst_slack -max] $swapped]
write_db $env(VT_OUT).odb
if {[info exists env(VT_FINAL)]} {
  set physical {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_def $env(VT_OUT).def
  write_verilog -remove_cells $physical $env(VT_OUT).v
}
