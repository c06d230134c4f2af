set views $env(VIEWS)
file mkdir $views

# ABSTRACT AND NETLIST
if {$env(VIEW_STEP) eq "abstract"} {
  read_db $env(VIEWS_ODB)

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/rate_transcoder.v

  # Every occupied layer is obstructed over the whole outline, although the
  # writer stops short of the empty strip at the east edge. M9 holds nothing
  # but the VDD and VSS straps, which are the pins, so it has no obstruction
  # and the chip grid can land on the straps.
  set abstract $views/rate_transcoder.full.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double($dbu)}
  }]
  set input [open $abstract]
  set output [open $views/rate_transcoder.lef w]
  set in_obstruction 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction} {
      if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer ne "M9"} {
        puts $output "    LAYER $layer ;"
        puts $output "     RECT  $outline ;"
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $abstract
  exit
}

# SESSION
# One corner in each session, because with several corners loaded the
# fast model takes the slow delays.
foreach lib $env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $env(VIEWS_ODB)
read_spef $env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)

# CONSTRAINTS FOR THE CHIP
if {$env(VIEW_STEP) eq "sdc"} {
  write_sdc -no_timestamp -digits 3 $views/rate_transcoder_$env(VIEW_MODE).sdc
  exit
}

# TIMING MODEL
# write_timing_model leaves the derates out of the check arcs and gives each
# output one clock-to-output table, from the late path, so its model is fitted
# to the flat block before it becomes the view.
set name rate_transcoder_$env(VIEW_MODE)_$env(VIEW_CORNER)
set raw $env(VIEW_RAW)
set fitted $views/$name.lib
write_timing_model -library_name $name -cell_name rate_transcoder $raw
source [file join [file dirname [info script]] fit_model.tcl]
