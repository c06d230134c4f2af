read_db $env(BUILD)/3_place.odb
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_chain_length 700

# CLOCK DOMAIN OF A NET
# The clock is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^ICG}  { set net [[$inst findITerm CLK] getNet] }
      {^BUF}  { set net [[$inst findITerm A] getNet] }
      default { error "clock of [$net getName] passes $master [$inst getName]" }
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SCAN FLOPS BY DOMAIN
# Synchroniser flops stay plain flops outside the chains, so no chain can
# end on a synchroniser's first stage.
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $env(SYNC_FLOP_PATTERN) [$inst getName]]} {
    error "synchroniser flop [$inst getName] is a scan flop"
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $domain [list {*}[center $inst] $inst]
}
dict for {domain flops} $domains {
  puts "SCAN domain $domain [llength $flops] flops"
}

# Every SE pin, the clock gates' included, must hang on scan_en.
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
    error "[$inst getName]/SE is not driven from scan_en"
  }
}

# CHAINS PER DOMAIN
# The longest chain is made as short as the ports allow, and chains left over
# go to the domain with the most flops.
set ports [llength [get_ports scan_in*]]
if {[llength [get_ports scan_out*]] != $ports} {
  error "scan_in and scan_out differ in width"
}
proc chains_for {domains length} {
  set counts {}
  dict for {domain flops} $domains {
    dict set counts $domain [expr {([llength $flops] + $length - 1) / $length}]
  }
  return $counts
}
proc total {counts} {
  return [tcl::mathop::+ {*}[dict values $counts]]
}
set counts [chains_for $domains $max_chain_length]
if {[total $counts] > $ports} {
  error "the domains need [total $counts] chains of at most $max_chain_length flops, and there are $ports scan ports"
}
set length $max_chain_length
while {$length > 1 && [total [chains_for $domains [expr {$length - 1}]]] <= $ports} {
  incr length -1
}
set counts [chains_for $domains $length]
set sizes [dict map {domain flops} $domains {llength $flops}]
set by_size [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -dictionary $sizes]]
dict incr counts [lindex $by_size 0] [expr {$ports - [total $counts]}]

# SERPENTINE ORDER
# A domain is cut into slices of equal count from west to east, one a chain.
# Within a slice the flops are taken in an even number of columns, up the
# first and down the next, so that both ends of a chain lie at its south edge.
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(2, 2 * round(sqrt([llength $flops] * $width / (3.0 * $height)) / 2.0))}]
  set per_column [expr {double([llength $flops]) / $columns}]
  set order {}
  set sorted [lsort -real -index 0 $flops]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {round($column * $per_column)}]
    set last [expr {round(($column + 1) * $per_column) - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real -index 1 $direction [lrange $sorted $first $last]]
  }
  return [lmap flop $order {lindex $flop 2}]
}

# Chains are numbered by domain, the domain with the most flops first.
set chains {}
foreach {domain size} $by_size {
  set flops [lsort -real -index 0 [dict get $domains $domain]]
  set count [dict get $counts $domain]
  set slice_size [expr {double($size) / $count}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {round($slice * $slice_size)}]
    set last [expr {round(($slice + 1) * $slice_size) - 1}]
    lappend chains [list $domain [serpentine [lrange $flops $first $last]]]
  }
}

# TIE CELLS ON THE SCAN OUTPUTS
# The RTL ties each scan_out low through a buffer, and placement adds a port
# buffer after it. The buffers stay, and the input of the one next to the tie
# cell is moved to the chain's tail.
proc tie_input {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "[$bterm getName] is not tied off through a buffer"
    }
    set input [$inst findITerm A]
    set tie [[$input getNet] getFirstOutput]
    if {$tie ne "NULL" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
      return [list $input [$input getNet]]
    }
    set net [$input getNet]
  }
}

# PORT BUFFERS ON THE SCAN INPUTS
# Each scan_in drives its chain through a buffer at the pin.
proc scan_input {bterm index} {
  global block
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buf_$index]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}] \
    [expr {max([$core yMin], min([$box yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $output
  return $output
}

# STITCHING
set table [open $env(BUILD)/scan_chains.txt w]
puts $table "# chain domain length first last"
set ties {}
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [scan_input $scan_in $index]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lassign [tie_input $scan_out] tail tie_net
  dict set ties [$tie_net getName] $tie_net
  $tail disconnect
  $tail connect $previous

  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $table "$index $domain [llength $flops] $first $last"
  puts [format "SCAN chain %2d %-9s %4d flops" $index $domain [llength $flops]]
  incr index
}
close $table

# A tie cell left without loads goes, with its net.
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# REPAIR
# Chain heads and tails reach the test pins on the west edge across the
# strip, so the new port nets are buffered. As in placement, the test inputs
# are released from their cases while the repair runs.
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M1-M7 -clock M4-M7
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# Repair buffers come without supply connections.
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $env(BUILD)/3_scan.odb
