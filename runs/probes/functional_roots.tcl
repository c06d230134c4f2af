# Probe of runs/36_release_run.rst: for every input pin of every logic cell but SI, SE and CLK, the
# driver found through buffers, one line a pin, into OUT. Two databases are compared with join.
#   ODB=<db> OUT=<file> openroad -exit functional_roots.tcl
read_db $env(ODB)
set block [ord::get_db_block]
proc root {net} {
  set guard 0
  while {$net ne "NULL" && $guard < 50} {
    incr guard
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} { return "port:[$net getName]" }
    set inst [$drv getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $m]} { set net [[$inst findITerm A] getNet]; continue }
    return "[$inst getName]/[[$drv getMTerm] getName]"
  }
  return "?"
}
set out [open $env(OUT) w]
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB|TAP|FILL|DECAP)} $m]} continue
  foreach it [$inst getITerms] {
    if {![$it isInputSignal]} continue
    set pin [[$it getMTerm] getName]
    if {$pin in {SI SE CLK}} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    puts $out "[$inst getName] $pin [root $net]"
  }
}
close $out
