if {[llength $argv] ni {2 4}} {
  puts "usage: tclsh checks/lane_table.tcl OUTPUT.rst DATABASE ?SS_SPEF FF_SPEF?"
  exit 1
}
lassign $argv output database spef(SS) spef(FF)
set checks [file dirname [file normalize [info script]]]
set work [expr {[info exists env(WORK)] ? $env(WORK) : [file join [file dirname $checks] build checks lane_table]}]
file mkdir $work

# ONE SESSION PER CORNER
# A session with both corners loaded mixes their clock latencies, so each
# corner is timed alone.
set rows {}
foreach corner {SS FF} {
  set env(ODB) $database
  set env(CORNER) $corner
  if {$spef($corner) ne ""} {
    set env(SPEF) $spef($corner)
  } else {
    unset -nocomplain env(SPEF)
  }
  set log [file join $work $corner.log]
  if {[catch {exec openroad -no_init -no_splash -threads 4 -exit [file join $checks lane_timing.tcl] > $log 2>@1}]} {
    puts "LANE TABLE FAIL: the $corner session stopped, see $log"
    exit 1
  }
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[string match "LANE *" $line]} {
      lappend rows [lrange $line 1 end]
    }
  }
  close $channel
}
if {[llength $rows] != 8} {
  puts "LANE TABLE FAIL: [llength $rows] lane rows from the two corners, 8 expected"
  exit 1
}

# BUDGETS
# A figure that could not be found fails its row.
set failures 0
set lines {}
foreach row $rows {
  lassign $row corner lane flops setup hold latest earliest skew
  set parasitics [lrange $row 8 end]
  set misses {}
  if {$flops != 133} {
    lappend misses "$flops flops"
  }
  foreach {figure value test} [list setup $setup {$value >= 0} hold $hold {$value >= 0} \
                                   insertion $latest {$value <= 350} skew $skew {$value <= 80}] {
    if {$value eq "-" || ![expr $test]} {
      lappend misses $figure
    }
  }
  set result [expr {[llength $misses] == 0 ? "met" : "missed: [join $misses {, }]"}]
  if {[llength $misses] > 0} {
    incr failures
  }
  lappend lines [list $lane $corner $setup $hold $latest $earliest $skew [join $parasitics] $result]
  puts [format "lane %s %s  setup %7s  hold %7s  insertion %6s / %6s  skew %5s ps  %s" \
    $lane $corner $setup $hold $latest $earliest $skew $result]
}

# TABLE
set header {Lane Corner {Setup slack (ps)} {Hold slack (ps)} {Insertion max (ps)} {Insertion min (ps)} {Skew (ps)} Parasitics Result}
set lines [lsort -index 0 -integer $lines]
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach line $lines {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
  set padded {}
  foreach cell $cells width $widths {
    lappend padded [format "%-*s" $width $cell]
  }
  return "   [string trimright [join $padded {  }]]"
}

set channel [open $output w]
puts $channel ".. Written by checks/lane_table.tcl from [file tail $database]."
puts $channel ""
puts $channel ".. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops."
puts $channel ""
puts $channel "   $rule"
puts $channel [table_line $header $widths]
puts $channel "   $rule"
foreach line $lines {
  puts $channel [table_line $line $widths]
}
puts $channel "   $rule"
close $channel

if {$failures > 0} {
  puts "LANE TABLE FAIL ($failures rows miss a budget), written to $output"
  exit 1
}
puts "LANE TABLE PASS, written to $output"
