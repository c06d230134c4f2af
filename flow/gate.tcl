# Stops the flow on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply.
read_db $env(GATE_ODB)
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures 0
set report_dir $env(BUILD)/gate
file mkdir $report_dir

# CONSTRAINTS
# Each mode is read in its own session, so the second mode is checked in a child run.
set mode $env(GATE_MODE)
set ::clock_tree_built 0
set sdc_file constraints/$mode.sdc
tee -file $report_dir/$mode.sdc.txt -quiet "read_sdc $sdc_file"
set messages [split [read [open $report_dir/$mode.sdc.txt]] "\n"]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which leaves every gated
# register unclocked in shift. The case on scan_en is lifted here, so both inputs of each flop are timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set unmatched [lsearch -all -inline -regexp $messages {not found|matches no|ignored}]
if {[llength $unmatched] > 0} {
  puts "FAIL $mode: [llength $unmatched] constraint lines match nothing"
  foreach line [lrange $unmatched 0 9] {
    puts "  $line"
  }
  incr failures
}

# UNCONSTRAINED ENDPOINTS
tee -file $report_dir/$mode.unconstrained.txt -quiet {check_setup -verbose -unconstrained_endpoints}
set lines [split [read [open $report_dir/$mode.unconstrained.txt]] "\n"]
set bounded_starts {^(core_rst_n|hresetn|rx_rst_n[0-3])$}
if {$mode eq "shift"} {
  set bounded_starts {^(core_rst_n|hresetn|rx_rst_n[0-3]|scan_en)$}
}
set endpoints {}
foreach line [lsearch -all -inline -regexp $lines {^\s+\S}] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    lappend endpoints $line
    continue
  }
  set starts [get_fanin -to $pin -startpoints_only]
  set reset_only [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {![regexp $bounded_starts [get_full_name $start]]} {
      set reset_only 0
    }
  }
  # Reset synchroniser inputs are bounded by set_max_delay from the reset pins alone, and scan
  # enables are held by the mode's case analysis.
  if {!$reset_only} {
    lappend endpoints $line
  }
}
if {[llength $endpoints] > 0} {
  puts "FAIL $mode: [llength $endpoints] unconstrained endpoints"
  foreach line [lrange $endpoints 0 9] {
    puts "  $line"
  }
  incr failures
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "FAIL macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "FAIL macro [$inst getName] in [$inst getOrient]"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL $open_pins supply pins on no supply net"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "GATE FAIL $mode ($failures)"
  exit 1
}
puts "GATE PASS $mode"
