# albertite_trg: area recovery on the routed top. The top's cells were
# sized and buffered by release 2.1's flow at placement and global route,
# where setup reads some 0.6 ns worse than on extracted wires, and again by
# the ECOs that followed; on the routed top's extraction many of those
# buffers and sizes serve paths with far more slack than the margins ask.
# This stage takes back what those paths do not need, in two passes on the
# extracted parasitics, routes the touched nets again and repairs as 13_eco
# does (*Albertite-TRG floorplan*, section Checks: the top's rows at most
# 65.0%).
#
# Neither pass touches a clock net, a port's or an SRAM pin's net, an
# untimed path, a spare cell or a dont_touch cell, nor a net that reaches
# into the SRAM block (the four SRAMs, the gap between their columns and
# two rows around them): the gap and TopMetal1 over the SRAMs are at
# capacity, and a trial that routed such nets again lost 0.7 ns on the
# read data's paths there (record albertite_trg-18). Setup is judged at
# the slow corner, hold at the fast one, as the flow loads them.
#
# 1. Buffers. A buffer goes where the paths through it have at least
#    remove_slack of setup on both sides and its output hold_slack_in of
#    hold. Each removal is a trial, kept only if the merged net has at most
#    max_fanout inputs (Liberty's limit) and at most remove_load of its
#    driver's capacitance limit, the driver's paths keep remove_after of
#    setup, and every load's slew stays under max_slew and its hold slack
#    over hold_after; else it is taken back.
# 2. Sizes. Each cell above the smallest size of its kind, with at least
#    size_slack of setup at its outputs, takes the smallest size that keeps
#    that slack there, each output's load under size_load of the new size's
#    capacitance limit and every load's slew under max_slew. Delay cells
#    take a faster delay cell or a buffer where hold keeps hold_after at
#    their output. Only the nets of pins whose shapes differ between the
#    two sizes are routed again (a flop's Q alone, for instance), so those
#    nets must meet the rules above, and an input among them needs
#    size_slack through it.
#
# The bounds: size_slack and remove_after are the fill share that 13_eco
# keeps (2% of the period, 0.142 ns) and the setup goal of +0.100 ns, with
# 0.06 ns over, where sign-off has read setup higher than the flow (+0.209
# against +0.164 ns on release 2.3's top). hold_after is the repair's hold
# margin of 0.05 ns, the 0.03 ns by which sign-off has read hold lower
# than the flow (+0.043 against +0.070 ns) and 0.02 ns over; a buffer takes
# under 0.1 ns at the fast corner, so hold_slack_in leaves hold_after after
# its removal. The load bounds leave room for the routed repair's 15%
# under each limit and the 20% that it adds to wire capacitance for fill.
# The routed repair that follows restores any path that the new routes
# take below its margins.

source flow/albertite_trg/mend.tcl

set remove_slack   0.5
set remove_after   0.3
set remove_load    0.6
set hold_slack_in  0.2
set hold_after     0.1
set size_slack     0.3
set size_load      0.6
set max_slew       1.0
set max_fanout     8
# Capacitance limit of a size in the kit's Liberty: 0.3 pF for each unit
set cap_per_drive  0.3

set block [ord::get_db_block]
remove_fillers
stage_parasitics $previous

proc cell_area {master} {
    expr {[$master getWidth] * [$master getHeight] / 1.0e6}
}
proc recovered_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
            set area [expr {$area + [cell_area $master]}]
        }
    }
    return $area
}
proc timing_line {tag} {
    puts [format "area recovery: %s: cells %.0f um2, setup %s ns, hold %s ns" $tag [recovered_area] \
        [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
}

# The SRAM block: the SRAMs' outline and the gap between them, two rows
# wider on each side
set sram_block {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        if {![llength $sram_block]} {
            set sram_block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $sram_block x1 y1 x2 y2
            set sram_block [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        }
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $sram_block x1 y1 x2 y2
set sram_block [list [expr {$x1 - 2 * $row_height}] [expr {$y1 - 2 * $row_height}] \
    [expr {$x2 + 2 * $row_height}] [expr {$y2 + 2 * $row_height}]]

# A net that the passes may change: a signal net of cells and tiles alone,
# all of them outside the SRAM block and on one side of it. The tiles'
# timing views take their inputs' slew, so sign-off times a tile's pins
# with the slew that a smaller driver gives them.
proc plain_net {net} {
    global sram_block
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
        return 0
    }
    lassign $sram_block bx1 by1 bx2 by2
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "trg_channel"} {
            return 0
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return 0
    }
    set nx1 [tcl::mathfunc::min {*}$xs]
    set nx2 [tcl::mathfunc::max {*}$xs]
    set ny1 [tcl::mathfunc::min {*}$ys]
    set ny2 [tcl::mathfunc::max {*}$ys]
    return [expr {$nx2 < $bx1 || $nx1 > $bx2 || $ny2 < $by1 || $ny1 > $by2}]
}
proc timed_slack {pin kind} {
    set slack [get_property [get_pins $pin] $kind]
    if {$slack eq "" || $slack > 1.0e10} {
        return ""
    }
    return $slack
}
proc loads_ok {net max_slew hold_after} {
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
        if {[get_property $load slew_max] > $max_slew} {
            return 0
        }
        set hold [get_property $load slack_min]
        if {$hold ne "" && $hold < $hold_after} {
            return 0
        }
    }
    return 1
}
proc touchable {inst} {
    expr {[[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch] &&
          ![regexp {^(spare_|input|output)} [$inst getName]]}
}

timing_line "before"
set touched {}

# Pass 1: buffers
set candidates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![touchable $inst]} {
        continue
    }
    set name [$inst getName]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {![plain_net $in_net] || ![plain_net $out_net]} {
        continue
    }
    set driver ""
    set fanout 0
    foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    if {$driver eq "" || $fanout > $max_fanout} {
        continue
    }
    if {![regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive]} {
        continue
    }
    set slack_in [timed_slack $name/A slack_max]
    set slack_out [timed_slack $name/X slack_max]
    set hold_out [timed_slack $name/X slack_min]
    if {$slack_in eq "" || $slack_out eq "" || $hold_out eq ""} {
        continue
    }
    if {$slack_in < $remove_slack || $slack_out < $remove_slack || $hold_out < $hold_slack_in} {
        continue
    }
    set load [expr {[get_property [get_nets [$in_net getName]] capacitance] +
                    [get_property [get_nets [$out_net getName]] capacitance]}]
    if {$load > $remove_load * $cap_per_drive * $drive} {
        continue
    }
    # A load of the buffer names the merged net after the removal
    set load_pin ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            set load_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            break
        }
    }
    lappend candidates [list $slack_out $name $load_pin]
}
set tried 0
set removed 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name load_pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $load_pin eq "" || [get_pins -quiet $load_pin] eq ""} {
        continue
    }
    incr tried
    begin_trial
    remove_buffers $name
    set net [get_nets -of_objects [get_pins $load_pin]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set keep 0
    if {[llength $drivers] == 1 && [regexp {_(\d+)$} [get_property [get_property $drivers instance] ref_name] -> drive]} {
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        set load [get_property $net capacitance]
        set after [get_property $drivers slack_max]
        if {$fanout <= $max_fanout && $load <= $remove_load * $cap_per_drive * $drive &&
            $after ne "" && $after >= $remove_after && [loads_ok [get_property $net full_name] $max_slew $hold_after]} {
            set keep 1
        }
    }
    if {$keep} {
        end_trial -keep
        incr removed
        lappend touched [get_property $net full_name]
    } else {
        end_trial -undo
    }
}
puts "area recovery: $removed of $tried buffers taken out ([llength $candidates] candidates)"
timing_line "buffers"

# Pass 2: sizes. Kinds by name: sg13g2_KIND_SIZE
set db [ord::get_db]
array set sizes {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> kind size]} {
            lappend sizes($kind) [list $size [$master getName] [cell_area $master]]
        }
    }
}
foreach kind [array names sizes] {
    set sizes($kind) [lsort -integer -index 0 $sizes($kind)]
}
# Delay cells, slowest last: a buffer, then the two shorter delay cells
set sizes(delay) {}
foreach {rank name} {1 sg13g2_buf_1 2 sg13g2_dlygate4sd1_1 3 sg13g2_dlygate4sd2_1 4 sg13g2_dlygate4sd3_1} {
    lappend sizes(delay) [list $rank $name [cell_area [$db findMaster $name]]]
}
set dont_use_sizes {sg13g2_dfrbp_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

set candidates {}
foreach inst [$block getInsts] {
    if {![touchable $inst]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind size]} {
        continue
    }
    if {[string match sg13g2_dlygate* $kind]} {
        set rank [lsearch -index 1 $sizes(delay) $master]
        if {$rank <= 0} {
            continue
        }
        set kind delay
        set size [lindex $sizes(delay) $rank 0]
    } elseif {$size <= [lindex $sizes($kind) 0 0] || [string match *lgcp* $kind]} {
        continue
    }
    set outputs {}
    set ok 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {![plain_net [$iterm getNet]]} {
                set ok 0
                break
            }
            lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    if {!$ok || ![llength $outputs]} {
        continue
    }
    set worst 1.0e30
    foreach pin $outputs {
        set slack [timed_slack $pin slack_max]
        if {$slack eq ""} {
            set ok 0
            break
        }
        set worst [expr {min($worst, $slack)}]
    }
    if {$ok && $worst >= $size_slack} {
        lappend candidates [list $worst [$inst getName] $kind $size $outputs]
    }
}

# Pins whose shapes differ between two sizes: only their nets are routed
# again, so only they must be plain nets, and each input among them must
# have size_slack through it, so that a longer route costs no path near
# its margins
proc pin_shapes {master pin} {
    set shapes {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
proc moved_pins {old new} {
    global moved_cache
    set key $old/$new
    if {![info exists moved_cache($key)]} {
        set db [ord::get_db]
        set old_master [$db findMaster $old]
        set new_master [$db findMaster $new]
        set moved {}
        foreach mterm [$old_master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[pin_shapes $old_master [$mterm getName]] ne [pin_shapes $new_master [$mterm getName]]} {
                lappend moved [$mterm getName]
            }
        }
        set moved_cache($key) $moved
    }
    return $moved_cache($key)
}
proc moved_nets_ok {inst pins size_slack} {
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![plain_net $net]} {
            return 0
        }
        if {[$iterm isInputSignal]} {
            set slack [timed_slack [$inst getName]/$pin slack_max]
            if {$slack ne "" && $slack < $size_slack} {
                return 0
            }
        }
    }
    return 1
}

set resized 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name kind size outputs
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    foreach choice $sizes($kind) {
        lassign $choice new_size new_master
        if {$new_size >= $size} {
            break
        }
        set barred 0
        foreach pattern $dont_use_sizes {
            if {[string match $pattern $new_master]} {
                set barred 1
            }
        }
        set moved [moved_pins $old $new_master]
        if {$barred || ![moved_nets_ok $inst $moved $size_slack] || ![replace_cell $name $new_master]} {
            continue
        }
        set ok 1
        foreach pin $outputs {
            set slack [timed_slack $pin slack_max]
            set net [get_nets -of_objects [get_pins $pin]]
            if {$slack eq "" || $slack < $size_slack || ![loads_ok [get_property $net full_name] $max_slew $hold_after]} {
                set ok 0
                break
            }
            if {$kind eq "delay"} {
                set hold [timed_slack $pin slack_min]
                if {$hold eq "" || $hold < $hold_after} {
                    set ok 0
                    break
                }
            } elseif {[get_property $net capacitance] > $size_load * $cap_per_drive * $new_size} {
                set ok 0
                break
            }
        }
        if {$ok} {
            incr resized
            foreach pin $moved {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    lappend touched [$net getName]
                }
            }
            break
        }
        replace_cell $name $old
    }
}
puts "area recovery: $resized of [llength $candidates] cells made smaller"
timing_line "sizes"

# Routes: the touched nets' wires go, and they are routed again
set touched [lsort -unique $touched]
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/$stage.drc.rpt
route_mend $stage
puts "area recovery: [llength $touched] nets routed again"
stage_parasitics $previous
timing_line "routed"
report_checks -path_delay max -group_path_count 5 -format end > $reports/$stage.routed.rpt

# The routed repair of 13_eco, with its margins
repair_routed_timing -setup_margin 0.0 -hold_margin 0.05 -fill_share 0.02 \
    -design_args {-cap_margin 15 -slew_margin 10}
detailed_route -check_only -output_drc $reports/$stage.drc.rpt
route_mend $stage
stage_parasitics $previous
timing_line "repaired"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $supply_nets
route_check $stage
