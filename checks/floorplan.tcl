# Floorplan and scan targets of the placed design, for openroad -exit.
# Usage: ODB=build/flow/3_place.odb CONFIG=flow/config.mk openroad -exit checks/floorplan.tcl

set odb_file $::env(ODB)
set config_file $::env(CONFIG)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "pass $message"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# OUTLINE
# The die was frozen with the RTL at 401.76 x 102.60 um (doc/specification.rst).
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 401.76) > 0.001 || abs($die_height - 102.60) > 0.001} {
    fail [format "die %.3f x %.3f um, frozen at 401.76 x 102.60 um" $die_width $die_height]
} else {
    pass [format "die %.2f x %.2f um, as frozen" $die_width $die_height]
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {$aspect < 3.6 || $aspect > 4.4} {
    fail [format "core aspect %.2f, strip wants about 4:1" $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
}

# UTILIZATION
# Standard cells with taps plus macros over the core area, before the clock tree.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore]} {
        set type [$master getType]
        if {$type ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - 52.0) > 1.5} {
    fail [format "utilization %.1f%%, target 52%%" $utilization]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# MACRO ROW
set payload {}
set side {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram7_64x256"} {
        lappend payload $inst
    } elseif {$name eq "fakeram7_64x21"} {
        lappend side $inst
    } else {
        fail "unexpected macro [$inst getName] ($name)"
    }
}
if {[llength $payload] != 8 || [llength $side] != 8} {
    fail "expected 8 payload and 8 side macros, found [llength $payload] and [llength $side]"
}

proc macro_x {inst} {
    return [lindex [$inst getLocation] 0]
}
set ordered [lsort -command {apply {{a b} {expr {[macro_x $a] - [macro_x $b]}}}} [concat $payload $side]]

set row_bottom {}
foreach inst $ordered {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {$orient ni {R0 MY}} {
        fail "macro [$inst getName] in $orient, only R0 and MY keep read pins south"
    }
    lappend row_bottom [um [$box yMin]]
}
set spread [expr {[tcl::mathfunc::max {*}$row_bottom] - [tcl::mathfunc::min {*}$row_bottom]}]
if {$spread > 47.0} {
    fail [format "macros do not stand in one row (bottom edges spread %.1f um)" $spread]
}

# Each group of four, west to east: payload MY, two side macros, payload R0.
set quarter [expr {$core_width / 4.0}]
set core_left [um [$core xMin]]
for {set group 0} {$group < 4} {incr group} {
    set members [lrange $ordered [expr {4 * $group}] [expr {4 * $group + 3}]]
    set masters [lmap inst $members {[$inst getMaster] getName}]
    set orients [lmap inst $members {$inst getOrient}]
    set expected {fakeram7_64x256 fakeram7_64x21 fakeram7_64x21 fakeram7_64x256}
    if {$masters ne $expected} {
        fail "group $group holds $masters west to east"
        continue
    }
    if {[lindex $orients 0] ne "MY" || [lindex $orients 3] ne "R0"} {
        fail "group $group payload macros in [lindex $orients 0] and [lindex $orients 3], want MY and R0"
    }
    set west [um [[[lindex $members 0] getBBox] xMax]]
    set east [um [[[lindex $members 3] getBBox] xMin]]
    set channel [expr {$east - $west}]
    if {$channel < 12.0} {
        fail [format "group %d channel %.1f um" $group $channel]
    }
    set centre [expr {([um [[[lindex $members 0] getBBox] xMin]] + [um [[[lindex $members 3] getBBox] xMax]]) / 2.0}]
    set lane [expr {int(($centre - $core_left) / $quarter)}]
    if {$lane != $group} {
        fail "group $group lies in quarter $lane"
    } else {
        pass [format "group %d: MY | side | side | R0, channel %.1f um" $group $channel]
    }
}
for {set group 0} {$group < 3} {incr group} {
    set west [um [[[lindex $ordered [expr {4 * $group + 3}]] getBBox] xMax]]
    set east [um [[[lindex $ordered [expr {4 * $group + 4}]] getBBox] xMin]]
    if {$east - $west < 8.0} {
        fail [format "gap between groups %d and %d is %.1f um" $group [expr {$group + 1}] [expr {$east - $west}]]
    }
}

# KEEP-OUTS
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "macro [$inst getName] has no halo"
    }
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set outer [$macro getBBox]
        set halo [$macro getHalo]
        set left [expr {[$outer xMin] - [$halo xMin]}]
        set bottom [expr {[$outer yMin] - [$halo yMin]}]
        set right [expr {[$outer xMax] + [$halo xMax]}]
        set top [expr {[$outer yMax] + [$halo yMax]}]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    fail "$intruders standard cells inside macro keep-outs"
} else {
    pass "no standard cell inside a macro keep-out"
}

# PIN SIDES
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set die_width [expr {$die_right - $die_left}]
set misplaced 0
set max_pin_layer 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side ""
    if {[$box yMax] >= $die_top} { set side north }
    if {[$box yMin] <= $die_bottom} { set side south }
    if {[$box xMin] <= $die_left} { set side west }
    if {[$box xMax] >= $die_right} { set side east }
    set signal_type [$term getSigType]
    if {$signal_type in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} {
            fail "supply pin $name on [$layer getName]"
        }
        continue
    }
    if {[$layer getRoutingLevel] > 7} {
        fail "signal pin $name on [$layer getName], above M7"
    }
    set want west
    set group -1
    if {[regexp {^(rx_data|rx_valid|rx_fclk|rx_rst_n)(\d)} $name -> kind group]} {
        set want north
    } elseif {[regexp {^tx_(data|stuff|valid|strobe)(\d)} $name -> kind group]} {
        set want south
    } elseif {$name in {core_clk core_rst_n}} {
        set want south
    }
    if {$side ne $want} {
        puts "  $name on '$side', wants $want"
        incr misplaced
        continue
    }
    if {$group >= 0} {
        set quarter_index [expr {int(4.0 * ($x - $die_left) / $die_width)}]
        if {$quarter_index != $group} {
            puts "  $name in quarter $quarter_index, wants $group"
            incr misplaced
        }
    }
    if {$name in {core_clk core_rst_n}} {
        set offset [expr {abs($x - ($die_left + $die_width / 2.0)) / double($die_width)}]
        if {$offset > 0.05} {
            puts "  $name is [format %.0f [expr {100 * $offset}]]% of the width from the middle"
            incr misplaced
        }
    }
}
if {$misplaced > 0} {
    fail "$misplaced ports on the wrong edge or quarter"
} else {
    pass "every port on its edge and quarter"
}

# ROUTING LAYERS
set config [read [open $config_file]]
foreach {variable expected} {MIN_ROUTING_LAYER M1 MAX_ROUTING_LAYER M7} {
    if {![regexp "$variable\\s*\\??=\\s*(\\S+)" $config -> value]} {
        fail "$variable is not set in $config_file"
    } elseif {$value ne $expected} {
        fail "$variable is $value, wants $expected"
    } else {
        pass "$variable = $value"
    }
}

# SCAN CHAINS
# Trace each chain from scan_in[i] through SI and QN pins, and hold it to one clock and 700 flops.
set scan_ports [lsort -dictionary [lmap term [$block getBTerms] {
    if {[string match "scan_in*" [$term getName]]} {set term} else {continue}
}]]
if {[llength $scan_ports] == 0} {
    fail "no scan_in ports"
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} {
            return "unclocked"
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            return "[$inst getName]"
        }
        set net [$next getNet]
    }
    return "too deep"
}

set chained 0
set flops 0
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        incr flops
    }
}
foreach port $scan_ports {
    set net [$port getNet]
    set length 0
    set clocks {}
    set visited 0
    while {$net ne "NULL" && $visited < 5000} {
        incr visited
        set next "NULL"
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ne "SI"} {
                continue
            }
            set inst [$iterm getInst]
            incr length
            lappend clocks [clock_root [$inst findITerm CLK]]
            set next [[$inst findITerm QN] getNet]
        }
        # Repair may buffer the chain between flops, at its head or tail.
        if {$next eq "NULL"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
        }
        set net $next
        if {$net ne "NULL"} {
            set ends [lmap term [$net getBTerms] {$term getName}]
            if {[llength $ends] > 0} {
                break
            }
        }
    }
    set clocks [lsort -unique $clocks]
    incr chained $length
    if {$length == 0} {
        fail "[$port getName] drives no scan flop"
    } elseif {$length > 700} {
        fail "[$port getName] chain holds $length flops, over 700"
    } elseif {[llength $clocks] != 1} {
        fail "[$port getName] chain crosses clocks: $clocks"
    } else {
        pass "[$port getName]: $length flops on $clocks"
    }
}
if {$chained != $flops} {
    fail "chains hold $chained of $flops scan flops"
} else {
    pass "every one of $flops scan flops is on a chain"
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
