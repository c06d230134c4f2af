# Probe of runs/39_core_reset_release.rst: mean, earliest and latest late arrival of
# core_clk at the registers below each balanced tree (tap, gated net or macro
# buffer), one corner per session.
#   ODB=<db> [SPEF=<spef>] CORNER=SS|FF [CLOCK_M5=1] openroad -exit clock_trees.tcl
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set odb_file $env(ODB)
set corner $env(CORNER)
set spef_file [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
set sdc_file $root/constraints/func.sdc
source $root/checks/timing_setup.tcl
if {[info exists env(CLOCK_M5)]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
proc tree_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set d 0} {$d < 60} {incr d} {
    set name [$net getName]
    if {[regexp {^core_clk_(tap|macro)_[0-9]+(_south)?$} $name]} { return $name }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $name }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set trees {}
foreach pin $pins {
  dict lappend trees [tree_of $pin] [get_property $pin arrival_max_rise]
}
foreach tree [lsort [dict keys $trees]] {
  set v [dict get $trees $tree]
  set m [expr {[tcl::mathop::+ {*}$v] / [llength $v]}]
  puts [format "TREE %-60s %5d mean %6.1f min %6.1f max %6.1f" $tree [llength $v] $m [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v]]
}
