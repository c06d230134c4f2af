set odb_file $env(ODB)
set corner $env(CORNER)
set spef_file $env(SPEF)
set sdc_file [file join [file dirname [file dirname [file normalize [info script]]]] constraints/func.sdc]

source [file join [file dirname [info script]] timing_setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS AND AREA
set cells 0
set area 0.0
set kinds [dict create flop 0 latch 0 gate 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr kinds macro
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr kinds flop
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    dict incr kinds latch
  } elseif {[regexp {^ICG} $name]} {
    dict incr kinds gate
  }
}
puts [format "INVENTORY cells %d area_um2 %.1f flops %d latches %d clock_gates %d macros %d" \
  $cells $area [dict get $kinds flop] [dict get $kinds latch] [dict get $kinds gate] [dict get $kinds macro]]

# CLOCK TREES
# Buffers, inverters and gates reached from each clock port, through gates too.
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 hclk} {
  set buffers 0
  set gates 0
  set sinks 0
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|CKINV)} $name] && [$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
        if {[string match ICG* $name]} {
          incr gates
        } else {
          incr buffers
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  puts "INVENTORY tree $clock buffers $buffers gates $gates sinks $sinks"
}

# POWER
set power [sta::design_power [sta::cmd_scene]]
lassign $power internal switching leakage total
puts [format "INVENTORY power %s internal_mw %.3f switching_mw %.3f leakage_mw %.4f total_mw %.3f" \
  $corner [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
