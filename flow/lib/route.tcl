# Routing steps shared by both levels

# Global route, in full or closing an incremental session. It stops the
# flow on overflow, unless it only gives the estimates for a repair that
# routes again. The congestion report lists each overflowing gcell edge
# with its excess, and their sum is the overflow in tracks. A congested
# route is kept as a DEF beside the stage for the congestion picture.
proc route_global {stage {rounds 50} {final 1} {step full}} {
    global build reports
    set report $reports/$stage.congestion.rpt
    file delete $report
    if {$step eq "incremental"} {
        global_route -end_incremental -allow_congestion -congestion_iterations $rounds -congestion_report_file $report
    } else {
        global_route -allow_congestion -congestion_iterations $rounds -congestion_report_file $report
    }
    set edges 0
    set tracks 0
    if {[file exists $report]} {
        set handle [open $report]
        foreach line [split [read $handle] \n] {
            if {[regexp {congestion:(\d+)} $line -> excess]} {
                incr edges
                incr tracks $excess
            }
        }
        close $handle
    }
    set handle [open $reports/$stage.overflow.txt w]
    puts $handle "overflow_tracks $tracks\noverflow_edges $edges"
    close $handle
    puts "route: global route overflow $tracks tracks on $edges gcell edges"
    if {$tracks > 0 && $final} {
        write_def $build/$stage.congested.def
        error "route: global route overflows by $tracks tracks; see $report"
    }
}

# Router markers, antenna violations and open wiring on a routed design
proc route_check {stage} {
    global reports
    detailed_route -check_only -output_drc $reports/$stage.drc.rpt
    set markers 0
    set handle [open $reports/$stage.drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $handle
    set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
    set faults [check_wiring]
    set handle [open $reports/$stage.route.txt w]
    puts $handle "router_markers $markers\nantenna_violations $antennas\nwiring_faults $faults"
    close $handle
    puts "route: $markers router markers, $antennas antenna violations, $faults wiring faults"
    if {$markers || $antennas || $faults} {
        error "route: the routed design is not clean; see $reports/$stage.*"
    }
}

# Antenna diodes at the edge of a hardened block. Its abstract states no
# gate area, so the antenna check passes wires into it that break the kit's
# rules in the GDS. A diode goes beside each block input and beside each
# gate of this level that a block output drives, and later repairs keep them.
proc route_block_diodes {block_master diode} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $diode]
    set spots {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend spots $net $x $y
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set sink_inst [$sink getInst]
                    if {[$sink isInputSignal] && ![[$sink_inst getMaster] isBlock]} {
                        lappend spots $net [[$sink_inst getBBox] xMin] [[$sink_inst getBBox] yMin]
                    }
                }
            }
        }
    }

    # Near the spot, inside the rows; legalizing puts them on sites
    set core [$block getCoreArea]
    set count 0
    foreach {net x y} $spots {
        set name "block_diode_$count"
        set cell [odb::dbInst_create $block $diode_master $name]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
    }
    global_connect
    if {$count} {
        set_dont_touch [get_cells block_diode_*]
    }
    puts "route: $count antenna diodes at the edges of $block_master"
    return $count
}
