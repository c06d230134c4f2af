# The resizer names its hold buffers holdN, and only these are taken out
# when a hop moves.
namespace eval scan_order {
  variable hold_pattern {^hold[0-9]+$}
  variable buffer_pattern {^(BUF|HB)}
}

proc scan_order::center {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_order::port_center {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_order::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_order::is_buffer {inst} {
  variable buffer_pattern
  return [regexp $buffer_pattern [[$inst getMaster] getName]]
}

proc scan_order::is_hold_buffer {inst} {
  variable hold_pattern
  return [expr {[is_buffer $inst] && [regexp $hold_pattern [$inst getName]]}]
}

# NEXT STAGE OF A CHAIN
# From a net, buffers are followed to the one SI pin or scan_out port that the
# net reaches. Returns its kind (flop or port), the target and the buffer
# input pins on the way.
proc scan_order::successor {net} {
  set queue [list $net]
  set via [dict create [$net getName] {}]
  set targets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set path [dict get $via [$net getName]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out} [$bterm getName]]} {
        lappend targets [list port $bterm $path]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend targets [list flop $pin $path]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $via [$output getName]]} {
          dict set via [$output getName] [concat $path [list $pin]]
          lappend queue $output
        }
      }
    }
  }
  if {[llength $targets] != 1} {
    error "scan path from net [$net getName] reaches [llength $targets] SI pins or scan outputs"
  }
  return [lindex $targets 0]
}

# CLOCK PATH OF A NET
# Nets from the clock port down to the given net, through buffers and clock gates.
proc scan_order::clock_path {net} {
  variable paths
  set name [$net getName]
  if {[info exists paths($name)]} {
    return $paths($name)
  }
  if {[llength [$net getBTerms]]} {
    set paths($name) [list $name]
    return $paths($name)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set inst [$driver getInst]
  set input "NULL"
  foreach pin_name {A CLK} {
    set input [$inst findITerm $pin_name]
    if {$input ne "NULL"} {
      break
    }
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "clock net $name is driven by [[$inst getMaster] getName] [$inst getName]"
  }
  set paths($name) [concat [clock_path [$input getNet]] [list $name]]
  return $paths($name)
}

# Clock stages that two flops do not share, counted on both sides.
proc scan_order::uncommon {first second} {
  variable flop_path
  set a $flop_path($first)
  set b $flop_path($second)
  set shared 0
  while {$shared < [llength $a] && $shared < [llength $b] && [lindex $a $shared] eq [lindex $b $shared]} {
    incr shared
  }
  return [expr {[llength $a] + [llength $b] - 2 * $shared}]
}

# TREE ORDER
# The flops of a clock net are visited depth first, so that neighbours share
# the deepest clock net possible. The branches and flops of each net are taken
# nearest first from where the order stands, so that the hops stay short.
proc scan_order::walk {net position} {
  variable children
  variable members
  variable sums
  set items {}
  foreach child $children($net) {
    lassign $sums($child) x y count
    lappend items [list net $child [list [expr {$x / $count}] [expr {$y / $count}]]]
  }
  foreach flop $members($net) {
    lappend items [list flop $flop [center $flop]]
  }
  set order {}
  set leaf [expr {[llength $children($net)] == 0}]
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $items]} {incr i} {
      set d [distance $position [lindex $items $i 2]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    lassign [lindex $items $best] kind item location
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $item
      set position $location
    } else {
      lappend order {*}[walk $item $position]
      set position [center [lindex $order end]]
    }
  }
  if {$leaf} {
    set order [untangle $order]
  }
  return $order
}

# Crossed hops on a leaf, first flop fixed
proc scan_order::untangle {flops} {
  set points [lmap flop $flops {center $flop}]
  set count [llength $flops]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set c [lindex $points $j]
        set now [distance $a $b]
        set then [distance $a $c]
        if {$j + 1 < $count} {
          set d [lindex $points [expr {$j + 1}]]
          set now [expr {$now + [distance $c $d]}]
          set then [expr {$then + [distance $b $d]}]
        }
        if {$then < $now - 1e-6} {
          set flops [concat [lrange $flops 0 $i] [lreverse [lrange $flops [expr {$i + 1}] $j]] [lrange $flops [expr {$j + 1}] end]]
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points [expr {$i + 1}] $j]] [lrange $points [expr {$j + 1}] end]]
          set improved 1
        }
      }
    }
  }
  return $flops
}

# PORT PAIRS
# Least total distance, searched over the set of ports already taken.
proc scan_order::match {costs pieces ports {taken 0}} {
  variable matches
  if {[llength $pieces] == 0} {
    return {0 {}}
  }
  if {[info exists matches($taken)]} {
    return $matches($taken)
  }
  set best {Inf {}}
  set piece [lindex $pieces 0]
  for {set bit 0} {$bit < [llength $ports]} {incr bit} {
    set port [lindex $ports $bit]
    if {$taken & (1 << $bit) || ![dict exists $costs "$piece $port"]} {
      continue
    }
    lassign [match $costs [lrange $pieces 1 end] $ports [expr {$taken | (1 << $bit)}]] rest pairs
    set total [expr {$rest + [dict get $costs "$piece $port"]}]
    if {$total < [lindex $best 0]} {
      set best [list $total [concat [list [list $piece $port]] $pairs]]
    }
  }
  set matches($taken) $best
  return $best
}

# CHAIN BREAKS
# Chain lengths are kept as stitched, so only the places of the longer chains
# are free. They are chosen to put the breaks on the hops with the longest
# uncommon clock path. Returns the lengths in order along the sequence.
proc scan_order::cut {sequence lengths} {
  set short [tcl::mathfunc::min {*}$lengths]
  set longs [llength [lsearch -all -exact $lengths [expr {$short + 1}]]]
  if {[llength [lsearch -all -exact $lengths $short]] + $longs != [llength $lengths]} {
    error "chain lengths $lengths differ by more than one"
  }
  set chains [llength $lengths]
  set best [dict create 0 [list 0 {}]]
  for {set chain 1} {$chain <= $chains} {incr chain} {
    set next {}
    dict for {used entry} $best {
      lassign $entry score taken
      foreach extra {0 1} {
        set total [expr {$used + $extra}]
        if {$total > $longs} {
          continue
        }
        set end [expr {$chain * $short + $total}]
        set gain 0
        if {$chain < $chains} {
          set gain [uncommon [lindex $sequence [expr {$end - 1}]] [lindex $sequence $end]]
        }
        set candidate [list [expr {$score + $gain}] [concat $taken [expr {$short + $extra}]]]
        if {![dict exists $next $total] || [lindex [dict get $next $total] 0] < [lindex $candidate 0]} {
          dict set next $total $candidate
        }
      }
    }
    set best $next
  }
  return [lindex [dict get $best $longs] 1]
}

proc reorder_scan_chains {table sync_pattern} {
  set block [ord::get_db_block]

  # CHAINS AS STITCHED
  set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in}]]
  set seen {}
  set chains {}
  set path_buffers {}
  for {set index 0} {$index < $ports} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    lassign [scan_order::successor [$scan_in getNet]] kind target path
    lappend path_buffers {*}[lmap pin $path {$pin getInst}]
    set flops {}
    while {$kind eq "flop"} {
      set flop [$target getInst]
      if {[dict exists $seen [$flop getName]]} {
        error "[$flop getName] is stitched twice"
      }
      dict set seen [$flop getName] 1
      lappend flops $flop
      lassign [scan_order::successor [[$flop findITerm QN] getNet]] kind target path
      lappend path_buffers {*}[lmap pin $path {$pin getInst}]
    }
    if {[$target getName] ne "scan_out\[$index\]"} {
      error "scan_in\[$index\] leads to [$target getName]"
    }

    # The new head takes the net that fed the old one, less any hold buffers.
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    while {[set driver [$head_net getFirstOutput]] ne "NULL" && [scan_order::is_hold_buffer [$driver getInst]]} {
      set head_net [[[$driver getInst] findITerm A] getNet]
    }
    if {[set driver [$head_net getFirstOutput]] ne "NULL"} {
      set head_at [scan_order::center [$driver getInst]]
    } else {
      set head_at [scan_order::port_center $scan_in]
    }

    # The new tail drives the first buffer towards scan_out that is not a hold buffer.
    # Every buffer from there to the port must drive the path alone. The scan
    # stage's design repair can put a flop's functional loads behind a buffer on
    # its scan_out net, and moving that buffer's input moved them to another
    # flop (runs/36_release_run.rst).
    set tail_pin ""
    set pure {}
    foreach pin $path next [lrange $path 1 end] {
      set output [[[$pin getInst] findITerm Y] getNet]
      set loads [llength [lsearch -all -inline -not -exact [lmap load [$output getITerms] {
        expr {[$load isInputSignal] ? $load : ""}}] ""]]
      lappend pure [expr {$loads == ($next eq "" ? 0 : 1)}]
    }
    for {set k 0} {$k < [llength $path]} {incr k} {
      if {![scan_order::is_hold_buffer [[lindex $path $k] getInst]] && [lsearch [lrange $pure $k end] 0] < 0} {
        set tail_pin [lindex $path $k]
        break
      }
    }
    if {$tail_pin eq ""} {
      error "scan_out\[$index\] has no buffer between it and the chain"
    }
    set tail_at [scan_order::center [$tail_pin getInst]]
    lappend chains [dict create flops $flops head_net $head_net head_at $head_at tail_pin $tail_pin tail_at $tail_at]
  }

  # SCAN FLOPS ON THE CLOCK TREE
  array unset scan_order::paths
  array unset scan_order::flop_path
  array unset scan_order::children
  array unset scan_order::members
  array unset scan_order::sums
  set domains {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp $sync_pattern [$inst getName]]} {
      error "synchroniser flop [$inst getName] is a scan flop"
    }
    if {![dict exists $seen [$inst getName]]} {
      error "scan flop [$inst getName] is in no chain"
    }
    set path [scan_order::clock_path [[$inst findITerm CLK] getNet]]
    set scan_order::flop_path($inst) $path
    dict set domains [lindex $path 0] 1
    lassign [scan_order::center $inst] x y
    set parent ""
    foreach net $path {
      if {![info exists scan_order::sums($net)]} {
        set scan_order::sums($net) {0.0 0.0 0}
        set scan_order::children($net) {}
        set scan_order::members($net) {}
        if {$parent ne ""} {
          lappend scan_order::children($parent) $net
        }
      }
      lassign $scan_order::sums($net) sx sy count
      set scan_order::sums($net) [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
      set parent $net
    }
    lappend scan_order::members([lindex $path end]) $inst
  }

  # NEW ORDER BY DOMAIN
  # Each domain is walked from its scan ports and cut into chains of the
  # stitched lengths. A piece goes to a port pair of its own length, and its
  # ends are measured against the buffered ends of the old port nets.
  set start [scan_order::port_center [$block findBTerm "scan_in\[0\]"]]
  set orders {}
  foreach domain [dict keys $domains] {
    set indices {}
    for {set index 0} {$index < $ports} {incr index} {
      set flops [dict get [lindex $chains $index] flops]
      if {[lindex $scan_order::flop_path([lindex $flops 0]) 0] eq $domain} {
        lappend indices $index
        foreach flop $flops {
          if {[lindex $scan_order::flop_path($flop) 0] ne $domain} {
            error "chain $index mixes $domain with [lindex $scan_order::flop_path($flop) 0]"
          }
        }
      }
    }
    set sequence [scan_order::walk $domain $start]
    set lengths [lmap index $indices {llength [dict get [lindex $chains $index] flops]}]
    set pieces {}
    set first 0
    foreach length [scan_order::cut $sequence $lengths] {
      lappend pieces [lrange $sequence $first [expr {$first + $length - 1}]]
      incr first $length
    }

    set costs {}
    set directed {}
    set numbers {}
    foreach piece $pieces {
      set number [llength $numbers]
      lappend numbers $number
      set head [scan_order::center [lindex $piece 0]]
      set tail [scan_order::center [lindex $piece end]]
      foreach index $indices {
        set chain [lindex $chains $index]
        if {[llength [dict get $chain flops]] != [llength $piece]} {
          continue
        }
        set forward [expr {[scan_order::distance [dict get $chain head_at] $head] + [scan_order::distance [dict get $chain tail_at] $tail]}]
        set backward [expr {[scan_order::distance [dict get $chain head_at] $tail] + [scan_order::distance [dict get $chain tail_at] $head]}]
        dict set costs "$number $index" [expr {min($forward, $backward)}]
        dict set directed "$number $index" [expr {$forward <= $backward ? $piece : [lreverse $piece]}]
      }
    }
    array unset scan_order::matches
    lassign [scan_order::match $costs $numbers $indices] total pairs
    foreach pair $pairs {
      dict set orders [lindex $pair 1] [dict get $directed $pair]
    }
  }
  if {[dict size $orders] != $ports} {
    error "only [dict size $orders] of $ports chains found a port pair"
  }

  # STITCHING
  set file [open $table w]
  puts $file "# chain domain length first last"
  for {set index 0} {$index < $ports} {incr index} {
    set chain [lindex $chains $index]
    set flops [dict get $orders $index]
    set previous [dict get $chain head_net]
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set tail_pin [dict get $chain tail_pin]
    $tail_pin disconnect
    $tail_pin connect $previous

    set leaf 0
    set worst 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      set stages [scan_order::uncommon $from $to]
      incr leaf [expr {$stages == 0}]
      set worst [expr {max($worst, $stages)}]
    }
    set clock_net [$block findNet [lindex $scan_order::flop_path([lindex $flops 0]) 0]]
    set domain [[lindex [$clock_net getBTerms] 0] getName]
    set first [string map {\\ {}} [[lindex $flops 0] getName]]
    set last [string map {\\ {}} [[lindex $flops end] getName]]
    puts $file "$index $domain [llength $flops] $first $last"
    puts [format "SCAN order chain %2d %-9s %4d flops, %4d hops within a leaf, worst hop %2d clock stages apart" \
      $index $domain [llength $flops] $leaf $worst]
  }
  close $file

  # BUFFERS LEFT WITHOUT LOADS
  # Removing one can leave its own driver without loads, so this repeats.
  set names [lsort -unique [lmap inst $path_buffers {$inst getName}]]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
  puts "SCAN order removed $removed buffers left without loads"
}
