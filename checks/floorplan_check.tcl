# Floorplan and scan targets of a placed level, read from its DEF
#
# openroad -exit checks/floorplan_check.tcl, with LEVEL, DEF and LEFS set in
# the environment, and optionally OVERRIDE naming a settings file read last.

set level $::env(LEVEL)
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} {
    puts "pass $text"
}

# The flow's settings, held to the targets as well
source flow/$level/setup.tcl
if {[info exists ::env(OVERRIDE)] && $::env(OVERRIDE) ne ""} {
    source $::env(OVERRIDE)
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global micron
    return [expr {$value / $micron}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of the specification and the floorplan
# The top's outline was sized for 53% and is held; with the memory test its
# own cells fill 58% of the rows at the floorplan, and the bounds follow that
set targets(trg_channel) {plan 0.58 utilization 0.58 top_layer Metal5 supply_layer Metal5 chains 4}
set targets(albertite_trg) {plan 0.53 utilization 0.58 top_layer TopMetal1 supply_layer TopMetal2 chains 8}

# From release 2.1 the top's routed cells keep one point of the window free
# for later ECOs; a settings file may lower the ceiling
if {![info exists ceilings(albertite_trg)]} {
    set ceilings(albertite_trg) 0.650
}
set target [dict create {*}$targets($level)]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_index {name} {
    global layers
    return [lsearch -exact $layers $name]
}

# Settings
if {abs($core_utilization - [dict get $target plan]) > 1e-6} {
    fail "settings: utilization $core_utilization, the plan has [dict get $target plan]"
} else {
    pass "settings: utilization $core_utilization"
}
if {$top_routing_layer ne [dict get $target top_layer]} {
    fail "settings: routing up to $top_routing_layer, the limit is [dict get $target top_layer]"
} else {
    pass "settings: routing up to $top_routing_layer"
}
if {[llength $scan_inputs] != [dict get $target chains] || [llength $scan_outputs] != [dict get $target chains]} {
    fail "settings: [llength $scan_inputs] scan chains, the plan has [dict get $target chains]"
} else {
    pass "settings: [llength $scan_inputs] scan chains"
}

# Utilization: the level's own cells over its rows, which the floorplan cut
# away from macros, their halos and the channels between tiles
# Spare cells (spare_*) are counted apart
set cell_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spare_count
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set free 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / $free}]
set goal [dict get $target utilization]
puts [format "utilization: cells %.0f um2 over %.0f um2, %.1f%% (target %.0f%%, repair and scan buffers on top)" \
    $cell_area $free [expr {100 * $utilization}] [expr {100 * $goal}]]
puts [format "utilization: %d spare cells %.0f um2 apart, %.2f%% of the rows; %.1f%% with them" \
    $spare_count $spare_area [expr {100 * $spare_area / $free}] [expr {100 * ($cell_area + $spare_area) / $free}]]
if {$utilization < $goal - 0.02 || $utilization > $goal + 0.08} {
    fail "utilization [format %.3f $utilization] outside [expr {$goal - 0.02}] to [expr {$goal + 0.08}]"
} else {
    pass "utilization [format %.3f $utilization]"
}
if {[info exists ceilings($level)]} {
    if {$utilization > $ceilings($level) + 1e-9} {
        fail "utilization [format %.3f $utilization] above the release's ceiling of $ceilings($level)"
    } else {
        pass "utilization [format %.3f $utilization] within the release's ceiling of $ceilings($level)"
    }
}

# Pins: side by interface, layers within the limits
proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
proc expected_side {level name} {
    if {$level eq "trg_channel"} {
        return north
    }
    if {[string match smp_* $name]} { return west }
    if {[string match trig_* $name]} { return east }
    return north
}
set wrong_side 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {$pins eq ""} {
        fail "pin $name is not placed"
        continue
    }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne [dict get $target supply_layer]} {
            fail "supply pin $name on $layer, the plan has [dict get $target supply_layer]"
        }
        continue
    }
    incr signal_pins
    if {[layer_index $layer] > [layer_index [dict get $target top_layer]]} {
        fail "pin $name on $layer, above [dict get $target top_layer]"
    }
    set side [pin_side $bterm]
    if {$side ne [expected_side $level $name]} {
        fail "pin $name on the $side edge, the plan has [expected_side $level $name]"
        incr wrong_side
    }
}
if {!$wrong_side} {
    pass "pin sides of $signal_pins signal pins"
}

# Supply wiring within the supply layer limit
set highest [layer_index [dict get $target supply_layer]]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [layer_index [$layer getName]] > $highest} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
pass "supply wires checked up to [dict get $target supply_layer]"

# Scan chains: every flop a scan flop, each chain traced from its scan_in
# Spare flops stay off the chains, their scan and data inputs tied, but for
# those that a metal-only change took into use (USED_SPARES), which are
# scan flops like the others
set used_spares [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : {}}]
set flops {}
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst getName] in $used_spares && [string match sg13g2_sdf* $name]} {
        dict set flops [$inst getName] 0
        incr used_flops
    } elseif {[string match spare_* [$inst getName]]} {
        if {[string match sg13g2_*df* $name]} {
            incr spare_flops
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
                    fail "spare flop [$inst getName] pin [[$iterm getMTerm] getName] not tied"
                }
            }
            set q [[$inst findITerm Q] getNet]
            if {$q ne "NULL" && [llength [$q getITerms]] > 1} {
                fail "spare flop [$inst getName] drives [$q getName]"
            }
        }
    } elseif {[string match sg13g2_sdf* $name]} {
        dict set flops [$inst getName] 0
    } elseif {[string match sg13g2_df* $name]} {
        fail "flop [$inst getName] is no scan flop ($name)"
    }
}
if {$spare_count} {
    pass "$spare_flops spare flops tied and off the chains, $used_flops in use"
}
# Scan inputs and ports that a net reaches, through the buffers, delay cells
# and inverter pairs that repair added; a scan input behind an odd number of
# inverters does not count
proc scan_reach {net {inverted 0}} {
    set found {}
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            lappend found port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
            lappend found flop $inst
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend found {*}[scan_reach [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend found {*}[scan_reach [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $found
}

set lengths {}
foreach input $scan_inputs output $scan_outputs {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set last ""
    while 1 {
        set reached [scan_reach $net]
        if {[lsearch -exact $reached $output] >= 0} {
            break
        }
        set next [lsearch -all -inline -index 0 [lmap {kind object} $reached {list $kind $object}] flop]
        if {[llength $next] != 1} {
            fail "chain $input: [llength $next] scan inputs after $length flops, not one"
            break
        }
        set flop [lindex $next 0 1]
        dict incr flops [$flop getName]
        incr length
        set last [$flop getName]
        set net [[$flop findITerm Q] getNet]
    }
    if {[string match $scan_first_stage [string map {\\ {}} $last]]} {
        fail "chain $input ends on a synchronizer's first stage, $last"
    }
    lappend lengths $length
    puts "chain $input to $output: $length flops"
}
set missing 0
set unchained_count 0
dict for {name count} $flops {
    set plain [string map {\\ {}} $name]
    set listed 0
    foreach pattern $scan_unchained {
        if {[string match $pattern $plain]} {
            set listed 1
        }
    }
    if {$listed && $count == 0} {
        incr unchained_count
        puts "note: $plain kept off the chains by the scan settings"
    } elseif {$count != 1} {
        incr missing
    }
}
if {$missing} {
    fail "$missing scan flops in no chain or in several"
} else {
    pass "every scan flop in one chain, $unchained_count kept off by the settings"
}
if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
    set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
    if {$spread > 0.10} {
        fail "chains differ by [format %.1f [expr {100 * $spread}]]%, over 10%"
    } else {
        pass "[llength $lengths] chains within [format %.1f [expr {100 * $spread}]]%"
    }
}

# Scan enable on a buffer tree within the kit's fanout limit of 8
set tree_cells 0
set tree_sinks 0
set widest 0
proc enable_tree {net} {
    global tree_cells tree_sinks widest
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            incr tree_cells
            enable_tree [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            incr tree_cells
            enable_tree [[$inst findITerm Y] getNet]
        } else {
            incr tree_sinks
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
enable_tree [[$block findBTerm $scan_enable] getNet]
if {$widest > 8} {
    fail "$scan_enable drives $widest pins from one net, over the fanout limit of 8"
} else {
    pass "$scan_enable tree of $tree_cells cells to $tree_sinks pins, fanout at most $widest"
}

if {$level eq "albertite_trg"} {
    source checks/floorplan_top.tcl
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
