set checks [file dirname [file normalize [info script]]]
set root [file dirname $checks]

# PORT FIGURES
# Setup and hold at an input, and clock to output, each counted from the
# clock edge at the clock port. The same arithmetic serves the flat block and
# the model, so the drivers and loads of the SDC enter both alike.
proc picoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc path_span {end} {
  set points [get_property $end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc port_delays {text} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} \
           $line -> direction clock port]} {
      dict set found $direction $port $clock 1
    }
  }
  return $found
}

proc write_figures {delays} {
  set inputs [dict get $delays input]
  foreach port [lsort [dict keys $inputs]] {
    foreach {side check} {max setup min hold} {
      set worst {}
      foreach end [find_timing_paths -from [get_ports $port] -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set clock [get_name [$end target_clk]]
        if {![dict exists $inputs $port $clock]} {
          continue
        }
        set data [path_span $end]
        set capture [picoseconds [$end target_clk_delay]]
        set margin [picoseconds [$end margin]]
        set value [expr {$side eq "max" ? $data + $margin - $capture : $capture + $margin - $data}]
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        puts [format "FIGURE %s %s %s %.2f" $port $clock $check $value]
      }
    }
  }

  set outputs [dict get $delays output]
  set ports [get_ports [dict keys $outputs]]
  foreach {side check} {max clock_to_output_max min clock_to_output_min} {
    foreach end [find_timing_paths -to $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_output_delay]} {
        continue
      }
      set port [get_full_name [get_property $end endpoint]]
      set clock [get_name [$end target_clk]]
      if {[dict exists $outputs $port $clock]} {
        puts [format "FIGURE %s %s %s %.2f" $port $clock $check [picoseconds [$end data_arrival_time]]]
      }
    }
  }
}

proc fail {message} {
  puts "FAIL $message"
}

# ABSTRACT AND TIMING MODEL
# The block is placed in a wrapper with one port for each of its pins, and the
# SDC's clocks, drivers, loads and port delays are applied at the wrapper.
if {[info exists env(VIEW_READER)] && $env(VIEW_READER) eq "model"} {
  set views $env(VIEWS)
  read_lef $env(TECH_LEF)
  read_lef $views/rate_transcoder.lef
  foreach lib $env(CELL_LIBS) {
    read_liberty $lib
  }
  read_liberty $env(MODEL)

  set master [[ord::get_db] findMaster rate_transcoder]
  if {$master eq "NULL"} {
    fail "abstract: no macro rate_transcoder"
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "ABSTRACT class %s, size %.3f x %.3f um" [$master getType] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  if {[$master getType] ne "BLOCK"} {
    fail "abstract: class [$master getType], BLOCK expected"
  }

  # Supply pins
  foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
      fail "abstract: $name is not a $type pin"
      continue
    }
    set layers {}
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
        incr count
      }
    }
    puts "ABSTRACT $name $count shapes on [dict keys $layers]"
    if {$count == 0 || [dict keys $layers] ne "M9"} {
      fail "abstract: $name pin on [expr {$count ? [dict keys $layers] : {no layer}}], M9 expected"
    }
  }

  # Signal pins
  set signals {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[$mterm getName] ni {VDD VSS}} {
        fail "abstract: extra supply pin [$mterm getName]"
      }
      continue
    }
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] != 1} {
      fail "abstract: $name has [llength $boxes] shapes, one expected"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
      fail "abstract: $name on $layer, outside the signal layers M2 to M7"
    }
    if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
      fail "abstract: $name lies inside the outline, not on an edge"
    }
    dict set signals $name [list $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict set directions $name [string tolower [$mterm getIoType]]
  }
  puts "ABSTRACT [dict size $signals] signal pins"

  # Obstructions
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered $layer
    }
    if {$layer eq "M9"} {
      fail "abstract: obstruction on M9 over the supply pins"
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {$layer ni $covered} {
      fail "abstract: $layer is not obstructed over the whole outline"
    }
  }
  puts "ABSTRACT outline obstructed on [lsort -unique $covered]"

  # Pin tables
  # Every pin of the committed tables must sit in the abstract on its layer
  # and at its place along the edge.
  foreach table [lsort [glob -nocomplain $root/doc/pins/*.csv]] {
    set channel [open $table]
    set rows 0
    foreach line [split [read $channel] \n] {
      if {![regexp {^(north|south|west),\d+,([^,]+),([0-9.]+),(\S+)$} $line -> edge name position layer]} {
        continue
      }
      incr rows
      if {![dict exists $signals $name]} {
        fail "abstract: [file tail $table] lists $name, which has no pin"
        continue
      }
      lassign [dict get $signals $name] pin_layer x y
      set along [expr {$edge eq "west" ? $y : $x}]
      if {$pin_layer ne $layer || abs($along - $position) > 0.0015} {
        fail [format "abstract: %s on %s at %.3f um, %s gives %s at %s" $name $pin_layer $along [file tail $table] $layer $position]
      }
    }
    close $channel
    puts "ABSTRACT [file tail $table]: $rows pins compared"
  }

  # Liberty pins against the abstract
  # write_timing_model gives VDD and VSS as plain input pins without arcs.
  set cell [sta::find_liberty_cell rate_transcoder]
  if {$cell eq "NULL"} {
    fail "model: [file tail $env(MODEL)] has no cell rate_transcoder"
    exit 1
  }
  set model_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set model_pins [get_name $member] [get_property $member direction]
      }
      $members finish
    } else {
      dict set model_pins [get_name $port] [get_property $port direction]
    }
  }
  $ports finish
  foreach name [dict keys $signals] {
    if {![dict exists $model_pins $name]} {
      fail "model: no pin $name"
    } elseif {[dict get $model_pins $name] ne [dict get $directions $name]} {
      fail "model: $name is [dict get $model_pins $name], the abstract says [dict get $directions $name]"
    }
  }
  foreach name [dict keys $model_pins] {
    if {![dict exists $signals $name] && $name ni {VDD VSS}} {
      fail "model: pin $name has no pin in the abstract"
    }
  }
  puts "MODEL [dict size $model_pins] pins in [file tail $env(MODEL)]"
  set channel [open $env(PORT_LIST) w]
  puts $channel [join [lsort [dict keys $signals]] \n]
  close $channel

  # Wrapper
  set buses {}
  foreach name [dict keys $signals] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set direction [dict get $directions [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set wrapper $env(WORK)/wrapper_[file rootname [file tail $env(MODEL)]].v
  set channel [open $wrapper w]
  puts $channel "module rate_transcoder_wrapper ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  rate_transcoder u_block (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design rate_transcoder_wrapper

  # Constraints at the wrapper
  # Reference pins lie inside the block and are dropped. The derates apply to
  # the model's delay arcs as to any cell, because write_timing_model leaves
  # them out of the arcs.
  set channel [open $env(VIEW_SDC)]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|set_case_analysis|set_input_delay|set_output_delay) } $line]
        || ([regexp {^set_timing_derate } $line] && ![string match *get_lib_cells* $line])} {
      regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
      eval $line
    }
  }
  write_figures [port_delays $text]
  exit
}

# NETLIST, PARASITICS AND CONSTRAINTS
# The chip's reading: the flat netlist, the extracted parasitics and the SDC,
# each as written.
if {[info exists env(VIEW_READER)] && $env(VIEW_READER) eq "flat"} {
  set views $env(VIEWS)
  foreach lib $env(CELL_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/rate_transcoder.v
  link_design rate_transcoder
  read_spef $env(SPEF)
  read_sdc $env(VIEW_SDC)

  report_checks -path_delay min_max -group_path_count 1 -format end -digits 1
  puts [format "SLACK setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]

  set channel [open $env(PORT_LIST) w]
  puts $channel [join [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] \n]
  close $channel

  # Constraint checks
  # Two findings are expected: the reset pins carry no input delay, because
  # set_max_delay bounds them, and the registers that those pins alone reach
  # (the first stages of the reset synchronisers) have no clocked path.
  set report $env(WORK)/check_setup_[file rootname [file tail $env(VIEW_SDC)]]_$env(CORNER).txt
  check_setup -verbose > $report
  set channel [open $env(VIEW_SDC)]
  set text [read $channel]
  close $channel
  set bounded {}
  foreach {command continuation} [regexp -all -inline {set_max_delay[^\n]*((?:\\\n[^\n]*)*)} $text] {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
      lappend bounded $port
    }
  }
  set channel [open $report]
  set finding ""
  set accepted 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> finding]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    switch -glob -- $finding {
      "input port* missing set_input_delay" {
        if {$name ni $bounded} {
          fail "constraints: $name has no input delay and no set_max_delay"
        } else {
          incr accepted
        }
      }
      "unconstrained endpoint*" {
        set starts [get_fanin -to [get_pins $name] -startpoints_only -flat]
        set reset_only [expr {[llength $starts] > 0}]
        foreach start $starts {
          if {[get_full_name $start] ni $bounded} {
            set reset_only 0
          }
        }
        if {$reset_only} {
          incr accepted
        } else {
          fail "constraints: $name is unconstrained"
        }
      }
      default {
        fail "constraints: $finding: $name"
      }
    }
  }
  close $channel
  puts "CHECK_SETUP $accepted findings on the reset pins and their synchronisers"

  write_figures [port_delays $text]
  exit
}

# VIEWS PRESENT
if {[llength $argv] != 2} {
  puts "usage: tclsh checks/read_views.tcl VIEWS_FOLDER WORK_FOLDER"
  exit 1
}
lassign $argv views work
set views [file normalize $views]
set work [file normalize $work]
file mkdir $work
set modes {func shift}
set corners {SS FF}
set platform [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "$env(FLOW_HOME)/platforms/asap7"}]
set libraries(SS) $env(LIB_FILES)
set libraries(FF) [string map {_SS_ _FF_} $env(LIB_FILES)]

set expected {rate_transcoder.gds rate_transcoder.lef rate_transcoder.v}
foreach corner $corners {
  lappend expected rate_transcoder_$corner.spef
}
foreach mode $modes {
  lappend expected rate_transcoder_$mode.sdc
  foreach corner $corners {
    lappend expected rate_transcoder_${mode}_$corner.lib
  }
}
set missing 0
foreach name $expected {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    puts "FAIL missing view $name"
    incr missing
  }
}
if {$missing} {
  puts "VIEWS FAIL: $missing of [llength $expected] views missing in $views"
  exit 1
}

# READERS
# The flat sessions are the long ones and run side by side, four threads each.
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    set common [list VIEWS=$views WORK=$work CORNER=$corner VIEW_SDC=$views/rate_transcoder_$mode.sdc \
      CELL_LIBS=$libraries($corner)]
    dict set sessions flat_${mode}_$corner [list env {*}$common VIEW_READER=flat \
      SPEF=$views/rate_transcoder_$corner.spef PORT_LIST=$work/ports_flat_${mode}_$corner.txt \
      sta -no_splash -threads 4 -exit $checks/read_views.tcl]
    dict set sessions model_${mode}_$corner [list env {*}$common VIEW_READER=model \
      TECH_LEF=$platform/lef/asap7_tech_1x_201209.lef MODEL=$views/rate_transcoder_${mode}_$corner.lib \
      PORT_LIST=$work/ports_model_${mode}_$corner.txt \
      openroad -no_init -no_splash -threads 4 -exit $checks/read_views.tcl]
  }
}
set blackboxes [lmap lib $libraries(SS) {string cat "read_liberty -lib " $lib ";"}]
dict set sessions netlist [list yosys -p "[join $blackboxes { }] read_verilog $views/rate_transcoder.v;\
  hierarchy -check -top rate_transcoder; stat -top rate_transcoder"]
set python [expr {[info exists env(PYTHON_EXE)] ? $env(PYTHON_EXE) : "python3"}]
dict set sessions layout [list $python -c "import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv\[1\])
for cell in layout.top_cells():
    box = cell.dbbox()
    print('LAYOUT', cell.name, box.left, box.bottom, box.right, box.top)" $views/rate_transcoder.gds]

set status {}
foreach batch {flat {model netlist layout}} {
  set running {}
  dict for {name command} $sessions {
    if {[lindex [split $name _] 0] ni $batch} {
      continue
    }
    dict set running $name [open "|$command > $work/$name.log 2>@1" w]
  }
  dict for {name channel} $running {
    dict set status $name [expr {[catch {close $channel}] ? "stopped" : "ran"}]
  }
}

# FINDINGS
proc log_lines {name pattern} {
  global work
  set channel [open $work/$name.log]
  set lines [lsearch -all -inline -regexp [split [read $channel] \n] $pattern]
  close $channel
  return $lines
}

set failures 0
dict for {name state} $status {
  if {$state ne "ran"} {
    puts "FAIL $name: the session stopped, see $work/$name.log"
    incr failures
  }
  foreach line [log_lines $name {^(FAIL|Error|ERROR|\[ERROR)}] {
    puts "$line ($name)"
    incr failures
  }
}

# Netlist
set cells [lindex [regexp -inline {(\d+) +cells} [join [log_lines netlist {cells$}] \n]] 1]
set bits [lindex [regexp -inline {(\d+) +port bits} [join [log_lines netlist {port bits$}] \n]] 1]
puts "netlist    $cells cells, $bits port bits, hierarchy -check [dict get $status netlist]"
if {$cells eq "" || $bits eq ""} {
  puts "FAIL netlist: no statistics from yosys"
  incr failures
}

# Layout against the abstract
foreach line [log_lines model_func_SS {^ABSTRACT}] {
  regexp {size ([0-9.]+) x ([0-9.]+) um} $line -> abstract_size(width) abstract_size(height)
  puts "abstract   [string range $line 9 end]"
}
set tops [log_lines layout {^LAYOUT}]
if {[llength $tops] != 1 || [lindex $tops 0 1] ne "rate_transcoder"} {
  puts "FAIL layout: top cells [lmap top $tops {lindex $top 1}], rate_transcoder alone expected"
  incr failures
} else {
  lassign [lrange [lindex $tops 0] 2 end] left bottom right top
  puts [format "layout     top cell rate_transcoder, %.3f x %.3f um" [expr {$right - $left}] [expr {$top - $bottom}]]
  if {[info exists abstract_size(width)] && (abs($right - $left - $abstract_size(width)) > 0.001
                                             || abs($top - $bottom - $abstract_size(height)) > 0.001)} {
    puts "FAIL layout: outline differs from the abstract's size"
    incr failures
  }
}

# Ports of the netlist against the abstract
set port_lists {}
foreach file {ports_flat_func_SS.txt ports_model_func_SS.txt} {
  set channel [open $work/$file]
  lappend port_lists [split [string trim [read $channel]] \n]
  close $channel
}
lassign $port_lists netlist_ports abstract_ports
if {$netlist_ports ne $abstract_ports} {
  puts "FAIL ports: the netlist has [llength $netlist_ports], the abstract [llength $abstract_ports]"
  incr failures
} else {
  puts "ports      [llength $netlist_ports] in the netlist and the abstract alike"
}

# Constraints
foreach mode $modes {
  foreach corner $corners {
    set slack [lindex [log_lines flat_${mode}_$corner {^SLACK}] 0]
    set setup [lindex [log_lines flat_${mode}_$corner {^CHECK_SETUP}] 0]
    puts [format "sdc        %-5s %s: %s, %s" $mode $corner [lrange $slack 1 end] [lrange $setup 1 end]]
  }
}

# MODEL AGAINST THE FLAT BLOCK
# A model that is optimistic by more than the uncertainty the SDC carries for
# the check fails: 30 ps for setup and the latest output, 8 ps for hold and
# the earliest output. A pessimistic model is reported only.
set tolerance {setup 30.0 clock_to_output_max 30.0 hold 8.0 clock_to_output_min 8.0}
set optimistic_sign {setup -1 clock_to_output_max -1 hold -1 clock_to_output_min 1}

proc figures {name} {
  set found {}
  foreach line [log_lines $name {^FIGURE}] {
    lassign $line - port clock check value
    dict set found [list $port $clock $check] $value
  }
  return $found
}

proc port_group {port} {
  switch -regexp -- $port {
    {^rx_}              { return north }
    {^tx_|^core_}       { return south }
    {^(scan|test_mode)} { return test }
    default             { return west }
  }
}

set table [open $work/comparison.csv w]
puts $table "mode,corner,port,clock,check,flat_ps,model_ps,optimistic_ps"
set summary {}
foreach mode $modes {
  foreach corner $corners {
    set flat [figures flat_${mode}_$corner]
    set model [figures model_${mode}_$corner]
    if {[dict size $flat] == 0} {
      puts "FAIL model $mode $corner: no figures from the flat block"
      incr failures
    }
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
      lassign $key port clock check
      if {![dict exists $flat $key] || ![dict exists $model $key]} {
        set side [expr {[dict exists $flat $key] ? "missing in the model" : "not in the flat block"}]
        puts "FAIL model $mode $corner: $check at $port against $clock $side"
        incr failures
        continue
      }
      set optimistic [expr {[dict get $optimistic_sign $check] * ([dict get $model $key] - [dict get $flat $key])}]
      puts $table [format "%s,%s,%s,%s,%s,%.2f,%.2f,%.2f" $mode $corner $port $clock $check \
        [dict get $flat $key] [dict get $model $key] $optimistic]
      set group [list $mode $corner [port_group $port] $check]
      if {![dict exists $summary $group]} {
        dict set summary $group {count 0 optimistic -1e9 at "" pessimistic 1e9 misses 0}
      }
      set row [dict get $summary $group]
      dict incr row count
      if {$optimistic > [dict get $row optimistic]} {
        dict set row optimistic $optimistic
        dict set row at $port
      }
      if {$optimistic < [dict get $row pessimistic]} {
        dict set row pessimistic $optimistic
      }
      if {$optimistic > [dict get $tolerance $check]} {
        dict incr row misses
        incr failures
      }
      dict set summary $group $row
    }
  }
}
close $table

# Positive figures are optimistic, negative ones pessimistic.
puts ""
puts [format "%-5s %-6s %-5s %-19s %5s %8s %8s %6s  %s" mode corner edge check ports "most ps" "least ps" misses "worst at"]
foreach group [lsort [dict keys $summary]] {
  lassign $group mode corner edge check
  set row [dict get $summary $group]
  puts [format "%-5s %-6s %-5s %-19s %5d %+8.1f %+8.1f %6d  %s" $mode $corner $edge $check \
    [dict get $row count] [dict get $row optimistic] [dict get $row pessimistic] [dict get $row misses] [dict get $row at]]
}
puts "every figure: $work/comparison.csv"

if {$failures > 0} {
  puts "VIEWS FAIL ($failures)"
  exit 1
}
puts "VIEWS PASS"
