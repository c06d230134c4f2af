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

  # PARASITICS
  # The kit has one set of extraction rules, so one extraction serves every
  # corner.
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $env(BUILD)/6_final.spef
  exit
}

