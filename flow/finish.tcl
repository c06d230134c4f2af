set views $env(BUILD)/views
file mkdir $views

# FINAL DATABASE
if {$env(FINISH_STEP) eq "final"} {
  foreach lib $env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $env(BUILD)/5_route.odb

  # FILLER CELLS
  # Plain fillers of every threshold flavour, because each row segment takes
  # the implant of its neighbours. Decap cells are left out, since next to
  # routed wires they can break spacing.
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

  # The database and the DEF come before extraction, which drops the
  # router's patches.
  write_db $env(BUILD)/6_final.odb
  write_def $env(BUILD)/6_final.def

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $env(BUILD)/6_final.v
  write_abstract_lef -bloat_occupied_layers $views/rate_transcoder.lef

  # PARASITICS
  # The kit has one set of extraction rules, so one extraction serves every
  # corner.
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $env(BUILD)/6_final.spef
  exit
}

# TIMING VIEWS
# One session for each corner, because with several corners loaded the fast
# model takes the slow clock-to-output.
foreach lib $env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $env(BUILD)/6_final.odb
read_spef $env(BUILD)/6_final.spef
set ::clock_tree_built 1

if {$env(FINISH_STEP) eq "sdc"} {
  read_sdc $env(VIEW_SDC)
  write_sdc -no_timestamp $views/rate_transcoder_$env(VIEW_MODE).sdc
  exit
}

# The input drivers are left out of the model, because write_timing_model
# counts the clock port's driving cell into every arc and so hides hold at
# the level above.
set text [read [open $env(SDC_FILE)]]
regsub -all -line {^set_driving_cell .*$} $text {} text
set stripped $env(BUILD)/views_$env(VIEW_CORNER).sdc
set channel [open $stripped w]
puts $channel $text
close $channel
read_sdc $stripped

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rate_transcoder_$env(VIEW_CORNER) -cell_name rate_transcoder \
  $views/rate_transcoder_$env(VIEW_CORNER).lib
set spef $views/rate_transcoder_$env(VIEW_CORNER).spef
file copy -force $env(BUILD)/6_final.spef $spef
file mtime $spef [clock seconds]
