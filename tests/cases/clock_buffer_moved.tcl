read_db $env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK BUFFER OF LANE 2
# The buffer that drives the most capture flops of the lane is moved 150 um
# east, which leaves its flops late against the rest of the lane.
set loads {}
foreach inst [$block getInsts] {
  if {![string match {g_lane\\\[2\\\].u_lane.u_capture.*} [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  dict incr loads [[$driver getInst] getName]
}
set buffer [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 150 * $dbu}] $y
puts "moved [$buffer getName] ([[$buffer getMaster] getName]), which clocks [dict get $loads [$buffer getName]] capture flops"
write_db $env(OUT)
