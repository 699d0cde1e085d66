# Stage reports and the checks that stop the flow

# Wire parasitics as the stage knows them: placement estimates, global
# routes, or extraction once the design is routed
proc stage_parasitics {stage} {
    set step [scan $stage %d]
    if {$step >= 9} {
        extract_parasitics -for_timing
    } elseif {$step == 8} {
        estimate_parasitics -global_routing
    } elseif {$step >= 4} {
        estimate_parasitics -placement
    }
}

proc stage_report {stage} {
    global reports
    set base $reports/$stage
    report_design_area > $base.area.rpt
    check_setup -verbose > $base.setup.rpt
    stage_parasitics $stage

    # Behind the tree the port budgets refer to the registers' mean arrival
    # as it stands now, as sign-off takes it
    if {$::clock_tree_built} {
        flow_constraints
        stage_parasitics $stage
    }
    report_worst_slack -max > $base.timing.rpt
    report_tns >> $base.timing.rpt
    report_worst_slack -min >> $base.timing.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $base.timing.rpt
    report_checks -path_delay min -corner fast -group_path_count 3 >> $base.timing.rpt
    if {$::clock_tree_built} {
        foreach corner $::corners {
            report_clock_latency -corner $corner -include_internal_latency > $base.latency_$corner.rpt
        }
    }
}

# Endpoints that no constraint reaches. A forwarded clock's output port is
# listed by the timer too, though the clock defined on it is its constraint.
proc check_constrained {file} {
    check_setup -verbose -unconstrained_endpoints > $file
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set open {}
    set listing 0
    set counted 0
    set listed 0
    foreach line $lines {
        if {[regexp -nocase {unconstrained endpoint} $line]} {
            set listing 1
            regexp {(\d+)} $line -> counted
        } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
            incr listed
            if {$name ni $clock_ports} {
                lappend open $name
            }
        } else {
            set listing 0
        }
    }
    if {$listed != $counted} {
        error "check: $counted unconstrained endpoints counted, $listed listed; see $file"
    }
    if {[llength $open]} {
        error "check: [llength $open] unconstrained endpoints, such as [lindex $open 0]; see $file"
    }
    puts "check: every endpoint constrained"
}

# Every block instance placed, fixed, inside the core, on the grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check: macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "check: macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "check: macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance on its supply net, and each grid whole;
# before the cells are legal only the grid itself is checked
proc check_supplies {nets {scope placed}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins unconnected"
    }
    foreach net $nets {
        if {$scope eq "grid"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "check: every supply pin connected, grids of $nets whole"
}
