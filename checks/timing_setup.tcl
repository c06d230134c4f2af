if {$corner ni {SS TT FF}} {
  puts "FAIL unknown corner $corner, SS, TT or FF"
  exit 1
}
foreach input [list $odb_file $sdc_file {*}$spef_file] {
  if {![file exists $input]} {
    puts "FAIL missing input $input"
    exit 1
  }
}

# DESIGN AND LIBRARIES AT THE CORNER
set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_db $odb_file
foreach flavour {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib

# CONSTRAINTS WITH THE TREE BUILT
set ::clock_tree_built 1
read_sdc $sdc_file

# PARASITICS
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "from [file tail $spef_file]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner, parasitics $parasitics"

proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Late rising arrivals in ps at the given clock pins: count, latest, earliest, pins without one.
proc clock_arrivals {pins} {
  set values {}
  set missing 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      continue
    }
    lappend values $arrival
  }
  if {[llength $values] == 0} {
    return [list 0 "" "" $missing]
  }
  return [list [llength $values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] $missing]
}

# The capture flops of a lane are the registers that its data and valid pins
# reach first, through any input buffers.
proc capture_flops {lane} {
  set block [ord::get_db_block]
  set nets {}
  foreach term [$block getBTerms] {
    if {[regexp "^(rx_data$lane\\\[\\d+\\\]|rx_valid$lane)\$" [$term getName]]} {
      lappend nets [$term getNet]
    }
  }
  set flops [dict create]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set flops [$inst getName] $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $flops]
}

proc capture_clock_pins {lane} {
  set pins {}
  foreach inst [capture_flops $lane] {
    lappend pins [get_pins "[$inst getName]/CLK"]
  }
  return $pins
}
