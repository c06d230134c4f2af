read_db $env(BUILD)/3_scan.odb
define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set slow_corner [lindex $env(CORNERS) 0]
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M1-M7 -clock M4-M7

# The platform's clock wire estimate is about two and a half times the
# resistance of M5, where the tree's lower levels are routed.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set tree_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx12f_ASAP7_75t_L
set macro_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc center {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {instances} {
  set x 0.0
  set y 0.0
  foreach inst $instances {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $instances]}] [expr {$y / [llength $instances]}]]
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A placed clock buffer, driving a new net of the given name.
proc clock_buffer {name master net_name input x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net $net_name]
  [$inst findITerm Y] connect $output
  return $output
}

proc move_sinks {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# CLOCK GATES
# The RTL's gate is an RVT ICGx1, which takes about 80 ps into 10 fF at SS and
# leaves a slow edge, so the gated registers arrived last and balancing pulled
# every other register to them. Every gate is an LVT ICGx4 here.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx[0-9]+_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "CTS $gate_count clock gates set to [$gate_master getName]"

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, so their clock pins are left out until the
# register tree stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

# PORT GROUPS
# Each group's side macros stand in its channel, and its payload macros
# bound it east and west.
set groups {}
foreach inst $macros {
  regexp {\[([0-9]+)} [$inst getName] -> port
  dict lappend groups $port $inst
}
set channels {}
set group_edges {}
foreach port [lsort -integer [dict keys $groups]] {
  set side {}
  set xs {}
  foreach inst [dict get $groups $port] {
    set box [$inst getBBox]
    lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    if {[[$inst getMaster] getName] eq "fakeram7_64x21"} {
      lappend side $inst
    }
  }
  lappend channels [lindex [centroid $side] 0]
  lappend group_edges [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set row_ly [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] / double($dbu)}}]]
set row_uy [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getBBox] yMax] / double($dbu)}}]]
set side_uy [tcl::mathfunc::max {*}[lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "fakeram7_64x21" ? [[$inst getBBox] yMax] / double($dbu) : 0}
}]]

# CORE TREE, TRUNK AND BRANCHES
# The root stands at the core_clk pin. The trunk runs in the middle of the
# south band to the gaps between groups 0 and 1 and between 2 and 3, and each
# branch continues to the channels on either side. There a quarter buffer up
# the channel, above the side macros, feeds the quarter's north tap, clock
# gates and macros, and a south tap at the channel's south mouth takes the
# south band's registers. Every quarter is then the same distance from the
# root, and no branch net carries more than four loads.
set core_clk [[$block findBTerm core_clk] getNet]
set sinks [$core_clk getITerms]
lassign [center [lindex [[$block findBTerm core_clk] getBPins] 0]] root_x
set trunk_y [expr {($core_ly + $row_ly) / 2.0}]
set tap_y [expr {($side_uy + $row_uy) / 2.0}]

set trunk [clock_buffer core_clk_root_buf $tree_buffer core_clk_trunk $core_clk $root_x [expr {$core_ly + 0.5}]]
set quarters {}
set taps {}
set south_taps {}
foreach side {0 1} {
  set west [expr {2 * $side}]
  set gap_x [expr {([lindex $group_edges $west 1] + [lindex $group_edges [expr {$west + 1}] 0]) / 2.0}]
  set branch [clock_buffer core_clk_branch_buf_$side $tree_buffer core_clk_branch_$side $trunk $gap_x $trunk_y]
  foreach port [list $west [expr {$west + 1}]] {
    set channel [lindex $channels $port]
    set quarter [clock_buffer core_clk_quarter_buf_$port $tree_buffer core_clk_quarter_$port $branch $channel $tap_y]
    lappend quarters $quarter
    lappend taps [clock_buffer core_clk_tap_buf_$port $branch_buffer core_clk_tap_$port $quarter $channel [expr {$tap_y + 2.0}]]
    lappend south_taps [clock_buffer core_clk_tap_buf_${port}_south $branch_buffer core_clk_tap_${port}_south $branch \
      $channel $trunk_y]
  }
}
puts [format "CTS core trunk at y %.2f from x %.2f, taps at y %.2f and x %s" $trunk_y $root_x $tap_y \
  [join [lmap x $channels {format %.2f $x}]]]

# Every register of the core goes to a tap of the nearest channel, the south
# tap below the macro row and the north tap elsewhere. The clock gates of a
# quarter hang on feed buffers of their own beside the tap, because the tree
# builder would put them a level or two below it and the gated registers
# would then arrive last by some 100 ps.
set tap_sinks {}
foreach pin $sinks {
  lassign [center [$pin getInst]] x y
  set nearest 0
  foreach channel $channels port {0 1 2 3} {
    if {abs($x - $channel) < abs($x - [lindex $channels $nearest])} {
      set nearest $port
    }
  }
  if {[regexp {^ICG} [[[$pin getInst] getMaster] getName]]} {
    set kind gates
  } elseif {$y < $row_ly} {
    set kind south
  } else {
    set kind registers
  }
  dict lappend tap_sinks "$nearest $kind" $pin
}

# A quarter's gates are split from west to east into groups of at most six,
# each with its own feed buffer at the group's centre, so that no feed drives
# a whole quarter's wire.
set gate_feeds {}
foreach port {0 1 2 3} {
  set tap [lindex $taps $port]
  move_sinks [dict get $tap_sinks "$port registers"] $tap
  set south [expr {[dict exists $tap_sinks "$port south"] ? [dict get $tap_sinks "$port south"] : {}}]
  move_sinks $south [lindex $south_taps $port]
  set quarter [lindex $quarters $port]
  set gates [expr {[dict exists $tap_sinks "$port gates"] ? [dict get $tap_sinks "$port gates"] : {}}]
  set gates [lsort -real -index 0 [lmap pin $gates {list [lindex [center [$pin getInst]] 0] $pin}]]
  set groups [expr {([llength $gates] + 5) / 6}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $gates] / $groups}]
    set last [expr {($group + 1) * [llength $gates] / $groups - 1}]
    set pins [lmap gate [lrange $gates $first $last] {lindex $gate 1}]
    lassign [centroid [lmap pin $pins {$pin getInst}]] x y
    set feed [clock_buffer core_clk_gate_buf_${port}_$group $tree_buffer core_clk_gates_${port}_$group $quarter $x $y]
    move_sinks $pins $feed
    lappend gate_feeds $feed
  }
  puts "CTS core quarter $port: [llength [dict get $tap_sinks "$port registers"]] registers north,\
 [llength $south] south, [llength $gates] clock gates on $groups feeds"
}

# NON-DEFAULT RULE
# The trunk and branches take twice the spacing on every clock layer, and a
# wider wire only on M6 and M7. A wider wire on M4 and M5 left 62 markers where
# the wide wires met vias and pins, because those layers allow only rectangles.
# The width is 0.160 um, five times the minimum: the kit's rules allow only odd
# multiples of the minimum width across M6 and M7 (M6.W.3, M7.W.3), and 0.160
# is the first wide width of the technology LEF's width table for both layers.
# The tree builder's own nets keep the default rule, because its rule can stop
# timing repair after the tree.
create_ndr -name clock_double -width {M6 0.160 M7 0.160} -spacing *2
foreach net [concat [list $core_clk $trunk] [lmap side {0 1} {$block findNet core_clk_branch_$side}] $quarters $taps $south_taps] {
  assign_ndr -ndr clock_double -net [$net getName]
}

# RECEIVE CLOCKS
# A buffer under each rx_fclk pin drives the branches. The capture bank, the
# flops that take rx_data and rx_valid, has the first to itself, and the FIFO
# pointers and synchronisers hang on the second. The entries' clock gates,
# as in the core, have a buffer of their own.
set capture_banks {}
set lane_nets {}
foreach port [get_ports rx_fclk*] {
  set name [get_name $port]
  regexp {([0-9]+)$} $name -> lane
  set clock [[$block findBTerm $name] getNet]
  set capture {}
  foreach pin [get_fanout -from [get_ports "rx_data$lane* rx_valid$lane"] -endpoints_only -flat] {
    dict set capture [[sta::sta_to_db_pin $pin] getInst] 1
  }
  if {[dict size $capture] != 133} {
    error "lane $lane has [dict size $capture] capture flops"
  }
  set capture [dict keys $capture]
  dict set capture_banks $lane $capture
  set capture_pins {}
  set other_pins {}
  foreach pin [$clock getITerms] {
    if {[$pin getInst] in $capture} {
      lappend capture_pins $pin
    } else {
      lappend other_pins $pin
    }
  }

  set gate_pins {}
  set register_pins {}
  foreach pin $other_pins {
    if {[regexp {^ICG} [[[$pin getInst] getMaster] getName]]} {
      lappend gate_pins $pin
    } else {
      lappend register_pins $pin
    }
  }

  lassign [center [lindex [[$block findBTerm $name] getBPins] 0]] pin_x
  set root [clock_buffer rx_fclk${lane}_root_buf $branch_buffer rx_fclk${lane}_root $clock $pin_x [expr {$core_uy - 0.5}]]
  set capture_net [clock_buffer rx_fclk${lane}_capture_buf $branch_buffer rx_fclk${lane}_capture $root \
    {*}[centroid $capture]]
  move_sinks $capture_pins $capture_net
  set fifo_net [clock_buffer rx_fclk${lane}_fifo_buf $branch_buffer rx_fclk${lane}_fifo $root \
    {*}[centroid [lmap pin $other_pins {$pin getInst}]]]
  move_sinks $register_pins $fifo_net
  set gate_net [clock_buffer rx_fclk${lane}_gate_buf $branch_buffer rx_fclk${lane}_gates $root \
    {*}[centroid [lmap pin $gate_pins {$pin getInst}]]]
  move_sinks $gate_pins $gate_net
  dict set lane_nets $lane [list $capture_net $fifo_net]
  puts "CTS $name capture [llength $capture_pins] flops, FIFO [llength $register_pins] flops and [llength $gate_pins] clock gates"
}

# Placed tree buffers are legalised now and then held, so that the tree
# builder and later legalisation leave them where they stand.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk|rx_fclk[0-9]+)_.*_buf(_[0-9]+)*$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TREE BUILDER
# Every net behind a clock gate is listed too, or it gets no tree, and the
# bus clock takes a small tree of its own at the west end.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set tree_nets [concat $taps $south_taps [concat {*}[dict values $lane_nets]] $gated_nets [list [[$block findBTerm hclk] getNet]]]
# Leaf clusters are kept small and tight, because one gated net of 46 pins on
# a single leaf buffer broke the clock slew limit in the first tree.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -buf_list $cts_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 -balance_levels \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set ::clock_tree_built 1

# LEAF BUFFERS AT THEIR REGISTERS
# The tree builder left some leaf buffers 50 to 90 um from the compact group
# of registers that each drives, which gave over 100 ps of slew at those
# clock pins. A buffer that drives registers only is moved to their centre,
# and legalisation follows below.
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength $loads] || [llength [lsearch -all -regexp [lmap inst $loads {[$inst getMaster] getName}] {^(BUF|ICG)}]]} {
    continue
  }
  lassign [centroid $loads] x y
  set inst [$driver getInst]
  lassign [center $inst] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 10.0} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    incr moved
  }
}
puts "CTS $moved leaf buffers moved to their registers"

# REGISTERS ON INNER TREE NETS
# The tree builder leaves a few registers on a net that also drives the next
# level's buffers, one level above their neighbours, and those registers set
# the skew (runs/23_clock_tree_fourth_attempt.rst: 8 pins, up to 84 ps early
# on the routed tree). Each moves to the nearest leaf buffer below its net,
# a tree buffer that drives registers only.
proc clock_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}

proc leaf_nets_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lassign [clock_loads $current] buffers registers
    if {![llength $buffers]} {
      lappend leaves $current
      continue
    }
    foreach inst $buffers {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return $leaves
}

set inner_moved 0
foreach net [$block getNets] {
  lassign [clock_loads $net] buffers registers
  set tree_buffers [lsearch -all -inline -glob [lmap inst $buffers {$inst getName}] clkbuf*]
  if {![llength $tree_buffers] || ![llength $registers]} {
    continue
  }
  set leaves {}
  foreach leaf [leaf_nets_below $net] {
    if {$leaf ne $net} {
      lappend leaves [list $leaf {*}[center [[$leaf getFirstOutput] getInst]]]
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach pin $registers {
    lassign [center [$pin getInst]] x y
    set best ""
    set best_distance 1e9
    foreach leaf $leaves {
      lassign $leaf leaf_net lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    $pin disconnect
    $pin connect $best
    puts [format "CTS register %s moved from %s to %s (%.1f um)" "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$net getName] [$best getName] $best_distance]
    incr inner_moved
  }
}
puts "CTS $inner_moved registers moved off inner tree nets"

# CORE CLOCK GATES CLONED BY REGION
# Below each core clock gate the tree builder puts a root buffer, a level of
# two to eight buffers and then the leaf buffers, three levels where the plan
# allows two, over wires that span the gate's registers across the quarter.
# The staging gates' trees (278 registers, 154 ps from gate input to
# register at placement) were the latest trees and set the target that every
# other tree was padded to. Here the leaf buffers stay, the levels above them
# go, and the gate is cloned, one gate for each group of at most five leaf
# buffers, placed at the group's centre. The clones take the gate's enable
# and test enable nets, so every register keeps its gating. Every core clock
# gate is treated so, the counters' too.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Groups of nearby points, at most $size in each: seeded from a split along
# x, then assigned to the nearest centre with room, over a few rounds.
proc region_groups {points size} {
  set count [expr {([llength $points] + $size - 1) / $size}]
  set points [lsort -real -index 0 $points]
  set groups {}
  for {set g 0} {$g < $count} {incr g} {
    lappend groups [lrange $points [expr {$g * [llength $points] / $count}] [expr {($g + 1) * [llength $points] / $count - 1}]]
  }
  set centres [lmap group $groups {list [mean [lmap p $group {lindex $p 0}]] [mean [lmap p $group {lindex $p 1}]]}]
  for {set round 0} {$round < 10} {incr round} {
    set pairs {}
    foreach point $points {
      lassign $point x y
      for {set g 0} {$g < $count} {incr g} {
        lassign [lindex $centres $g] cx cy
        lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $g $point]
      }
    }
    set groups [lrepeat $count {}]
    set placed {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance g point
      set key [lindex $point 2]
      if {[dict exists $placed $key] || [llength [lindex $groups $g]] >= $size} {
        continue
      }
      dict set placed $key 1
      lset groups $g [concat [lindex $groups $g] [list $point]]
    }
    for {set g 0} {$g < $count} {incr g} {
      set group [lindex $groups $g]
      if {[llength $group]} {
        lset centres $g [list [mean [lmap p $group {lindex $p 0}]] [mean [lmap p $group {lindex $p 1}]]]
      }
    }
  }
  return [lsearch -all -inline -not -exact $groups {}]
}

proc place_at {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc destroy_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

set clone_nets {}
set removed_count 0
set clone_count 0
set core_gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
foreach gate $core_gates {
  set feed_net [[$gate findITerm CLK] getNet]
  if {![regexp {^core_clk_gates_([0-9]+)_} [$feed_net getName] -> port]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set leaves [leaf_nets_below $gated]
  if {[llength $leaves] < 2 || $gated in $leaves} {
    continue
  }
  set leaf_drivers [lmap net $leaves {[$net getFirstOutput] getInst}]
  set inner {}
  set pending [list $gated]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $leaves} {
      continue
    }
    lassign [clock_loads $net] buffers registers
    if {[llength $registers]} {
      error "registers left on inner net [$net getName]"
    }
    foreach inst $buffers {
      if {$inst ni $leaf_drivers} {
        lappend inner $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach inst $leaf_drivers {
    [$inst findITerm A] disconnect
  }
  foreach inst $inner {
    destroy_buffer $inst
    incr removed_count
  }
  set groups [region_groups [lmap inst $leaf_drivers {list {*}[center $inst] $inst}] 5]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach group $groups {
    set x [mean [lmap p $group {lindex $p 0}]]
    set y [mean [lmap p $group {lindex $p 1}]]
    if {$index == 0} {
      set clone $gate
      set output $gated
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      [$clone findITerm CLK] connect $feed_net
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
      set output [clock_net "[$gated getName]_clone_$index"]
      [$clone findITerm GCLK] connect $output
      incr clone_count
    }
    place_at $clone $x $y
    foreach point $group {
      [[lindex $point 2] findITerm A] connect $output
    }
    lappend clone_nets $output
    incr index
  }
  puts "CTS gate [$gate getName]: [llength $inner] buffers above [llength $leaf_drivers] leaves removed, [llength $groups] gates"
}
puts "CTS core clock gates: $removed_count tree buffers removed, $clone_count clones added"

# Each quarter's gates, clones included, are fed again in groups of at most
# six nearby gates, each group from a feed buffer at its centre. A clone joins
# the quarter of its own nearest channel. Its gate's quarter was set before
# cloning, and port 3's staging gate, 1.5 um west of the midpoint between two
# channels, left four clones in the east on the west quarter's feeds, 20 to 50
# ps late (runs/35_one_entry_buffer.rst).
set quarter_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [string match "core_clk_gates_*" [[[$inst findITerm CLK] getNet] getName]]} {
    lassign [center $inst] x
    set nearest 0
    foreach channel $channels port {0 1 2 3} {
      if {abs($x - $channel) < abs($x - [lindex $channels $nearest])} {
        set nearest $port
      }
    }
    dict lappend quarter_gates $nearest $inst
    [$inst findITerm CLK] disconnect
  }
}
foreach inst [$block getInsts] {
  if {[string match "core_clk_gate_buf_*" [$inst getName]]} {
    destroy_buffer $inst
  }
}
foreach port {0 1 2 3} {
  set gates [expr {[dict exists $quarter_gates $port] ? [dict get $quarter_gates $port] : {}}]
  set quarter [lindex $quarters $port]
  set group_index 0
  foreach group [region_groups [lmap inst $gates {list {*}[center $inst] $inst}] 6] {
    set x [mean [lmap p $group {lindex $p 0}]]
    set y [mean [lmap p $group {lindex $p 1}]]
    set feed [clock_buffer core_clk_gate_buf_${port}_$group_index $tree_buffer core_clk_gates_${port}_$group_index $quarter 0 0]
    place_at [[$feed getFirstOutput] getInst] $x $y
    foreach point $group {
      [[lindex $point 2] findITerm CLK] connect $feed
    }
    incr group_index
  }
  puts "CTS core quarter $port: [llength $gates] clock gates on $group_index feeds"
}
global_connect

# LATENCIES
# Register and macro clock pins by clock, at the slow corner, midway between
# early and late, as the port budgets measure them.
proc slow_latencies {} {
  global slow_corner
  set found {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      dict set found $clock [sta::sta_to_db_pin $pin] [expr {[dict get $corners $slow_corner] * 1e12}]
    }
  }
  return $found
}

proc driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  set inst [$driver getInst]
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return "NULL"
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each macro takes its own buffer beside its clock pin, fed from its
# quarter's buffer beside the tap, so that delay added to the tap does not
# reach it. It then arrives early, and is delayed to the registers' target
# like the trees below.
set macro_count 0
set macro_nets {}
foreach inst $macros {
  regexp {\[([0-9]+)} [$inst getName] -> port
  set pin [$inst findITerm clk]
  lassign [center $pin] x y
  set output [clock_buffer core_clk_macro_buf_$macro_count $macro_buffer core_clk_macro_$macro_count \
    [lindex $quarters $port] $x $y]
  $pin connect $output
  lappend macro_nets $output
  incr macro_count
}

# The tree builder leaves its buffers unlegalised, and they move here, ahead
# of balancing, which then sees the final wires.
detailed_placement
estimate_parasitics -placement

# BALANCE
# The tree builder balances each listed net on its own, so the trees below
# the taps, the lanes' branches and the clock gates are levelled against
# each other here. Within a clock, a tree that arrives early against the
# latest one gets small buffers ahead of its driver, about one for each step
# of delay. Gated trees are mostly the late ones, so in effect the free
# registers are brought up to them.
proc tree_of {pin roots} {
  set net [$pin getNet]
  while {![dict exists $roots [$net getName]]} {
    set input [driver_input $net]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# The target of each clock is its latest tree when first measured, and it
# stays fixed over the passes, so that an overshoot does not drag the whole
# clock later.
proc tree_means {roots} {
  set found {}
  dict for {clock pins} [slow_latencies] {
    set trees {}
    dict for {pin latency} $pins {
      set tree [tree_of $pin $roots]
      if {$tree ne ""} {
        dict lappend trees $tree $latency
      }
    }
    if {[dict size $trees]} {
      dict set found $clock [dict map {tree values} $trees {mean $values}]
    }
  }
  return $found
}

# A chain of BUFx2 adds more than 16 ps a buffer once legalised, and the
# six buffers ahead of each south tap overshot by about 20 ps, which no pass
# took back (runs/39_core_reset_release.rst). The first pass therefore fills
# four fifths of each gap, later passes use the delay that each tree's own
# buffers added, and a tree that ends late loses buffers again.
set delay_count 0
proc balance {roots adjusted targets passes step} {
  global delay_buffer delay_count
  set roots [dict create {*}[concat {*}[lmap net $roots {list [$net getName] $net}]]]
  set adjusted [lmap net $adjusted {$net getName}]
  set added {}
  set before {}
  set steps {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set inserted 0
    set removed 0
    dict for {clock means} [tree_means $roots] {
      if {![dict exists $targets $clock]} {
        dict set targets $clock [tcl::mathfunc::max {*}[dict values $means]]
      }
      set target [dict get $targets $clock]
      dict for {tree latency} $means {
        set input [driver_input [dict get $roots $tree]]
        if {$input eq "NULL" || $tree ni $adjusted} {
          continue
        }
        set buffers [expr {[dict exists $added $tree] ? [dict get $added $tree] : {}}]
        set tree_step [expr {[dict exists $steps $tree] ? [dict get $steps $tree] : $step}]
        if {[dict exists $before $tree]} {
          lassign [dict get $before $tree] last_latency last_count
          if {$last_count != 0} {
            set tree_step [expr {min(2.0 * $step, max(0.5 * $step, ($latency - $last_latency) / $last_count))}]
            dict set steps $tree $tree_step
          }
        }
        set early [expr {$target - $latency}]
        if {$pass == 0} {
          set count [expr {int(0.8 * $early / $tree_step)}]
        } else {
          set count [expr {round($early / $tree_step)}]
        }
        set count [expr {max($count, -[llength $buffers])}]
        dict set before $tree [list $latency $count]
        if {$count == 0} {
          continue
        }
        if {$count < 0} {
          for {set k 0} {$k < -$count} {incr k} {
            remove_buffers [lindex $buffers end]
            set buffers [lrange $buffers 0 end-1]
            incr removed
          }
          dict set added $tree $buffers
          puts [format "CTS balance %s %s %.1f ps late, %d buffers removed" $clock $tree [expr {-$early}] [expr {-$count}]]
          continue
        }
        lassign [center [$input getInst]] x y
        for {set k 0} {$k < $count} {incr k} {
          incr delay_count
          insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [pin_name $input]] -location [list $x $y] \
            -buffer_name ${clock}_delay_buf_$delay_count -net_name ${clock}_delay_$delay_count
          lappend buffers [[[[$input getNet] getFirstOutput] getInst] getName]
          incr inserted
        }
        dict set added $tree $buffers
        puts [format "CTS balance %s %s %.1f ps early, %d buffers (%.1f ps each)" $clock $tree $early $count $tree_step]
      }
    }
    puts "CTS balance pass $pass, $inserted delay buffers added, $removed removed"
    if {$inserted == 0 && $removed == 0} {
      break
    }
    # Legalised first, so that each pass measures the added buffers where
    # they will stand, not stacked at their driver's input.
    detailed_placement
    estimate_parasitics -placement
  }
  return $targets
}
set tree_nets [concat $tree_nets $macro_nets [lsearch -all -inline -not -exact $clone_nets NULL]]
set targets [balance $tree_nets $tree_nets {} 6 16.0]
dict for {clock target} $targets {
  puts [format "CTS target %s %.1f ps" $clock $target]
}
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# Chain neighbours on different branches of the tree took about 6,700 hold
# buffers on their scan inputs, so the chains are ordered again along the
# tree, and the old hold buffers on scan inputs go.
source [file dirname [info script]]/scan_order.tcl
reorder_scan_chains $env(BUILD)/scan_chains_cts.txt $env(SYNC_FLOP_PATTERN)
detailed_placement

# TIMING REPAIR
# The constraints are read again so that the port budgets count from the
# tree's mean arrival. The test inputs are released while repairing, so that
# the shift paths, which the functional case hides, get their hold repaired
# as well.
read_sdc $env(SDC_FILE)
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
proc report_latency {label latencies} {
  global env
  foreach corner $env(CORNERS) {
    set values [lmap corners [dict values $latencies] {expr {[dict get $corners $corner] * 1e12}}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "LATENCY %-18s %-4s %5d pins, insertion %5.1f to %5.1f ps (mean %5.1f), skew %5.1f ps" \
      $label $corner [llength $values] $low $high [mean $values] [expr {$high - $low}]]
  }
}
set latencies [::clock_arrival::latencies {}]
foreach clock {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3 hclk} {
  report_latency $clock [dict get $latencies $clock]
  if {[regexp {([0-9]+)$} $clock -> lane]} {
    set capture [dict filter [dict get $latencies $clock] script {pin corners} {
      expr {[[sta::sta_to_db_pin $pin] getInst] in [dict get $capture_banks $lane]}
    }]
    report_latency "$clock capture" $capture
  }
}
foreach corner $env(CORNERS) {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
    set slacks [lmap path $paths {get_property $path slack}]
    set worst [tcl::mathfunc::min {*}$slacks]
    set failing [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
    puts [format "TIMING %s %s WNS %.1f ps, %d of %d endpoints failing" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $failing [llength $slacks]]
  }
}
report_checks -path_delay max -scenes $slow_corner -group_path_count 3 -digits 1
foreach corner $env(CORNERS) {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Tree, delay and repair buffers come without supply connections.
global_connect
write_db $env(BUILD)/4_cts_func.odb
