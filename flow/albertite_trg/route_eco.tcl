# albertite_trg ECO on the routed database, for what sign-off finds there:
# setup at the slow corner and the load limits, which its extraction reads
# with 1.12 times the capacitance of the rules, so the repair keeps that in
# hand. Fill goes back once the new cells have their places.

# Markers that a detailed route leaves on a few nets: those nets' wires are
# destroyed and routed again, up to the given number of rounds. Supply nets
# are never touched; a marker without a signal net among its sources ends
# the mending, and route_check then fails the stage.
proc route_mend {stage {rounds 2}} {
    global reports
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set handle [open $reports/$stage.drc.rpt]
        set text [read $handle]
        close $handle
        set markers [regexp -all -line {^violation type:} $text]
        if {!$markers} {
            return
        }
        set nets {}
        foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && $name ni $nets} {
                    lappend nets $name
                }
            }
        }
        if {![llength $nets]} {
            puts "route: $markers markers on no signal net; nothing to mend"
            return
        }
        puts "route: mending round $round, $markers markers, wires of [join $nets {, }] routed again"
        global_route -start_incremental
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $reports/$stage.drc.rpt
    }
}

remove_fillers

# Functional mode leaves out the hold of the reset pins, which are
# asynchronous there, so no repair pads them. Shift mode bypasses the
# synchronizers and times rst_n and s_axi_aresetn into their first stages'
# D inputs from the ports' mean clock arrival, and timed flat over both
# levels that hold missed by 16 ps at the fast corner. A delay cell in front
# of each first stage gives it room.
global_route -start_incremental
set index 0
foreach pin [get_pins {*reset_sync/stage1_n*/D}] {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name reset_hold_$index -net_name reset_hold_$index
    incr index
}
set_dont_touch [get_cells reset_hold_*]
puts "eco: $index delay cells before the reset synchronizers"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/$stage.drc.rpt

repair_routed_timing -setup_margin 0.1 -hold_margin 0.05 \
    -design_args {-cap_margin 15 -slew_margin 10}

# A driver that the repair leaves above 0.85 of its load limit would break
# it in sign-off's extraction: it gets the next size of its footprint and
# its nets are routed again
extract_parasitics -for_timing
with_output_to_variable loads {report_check_types -max_capacitance -max_count 2000 -digits 4 -corner slow}
set resized {}
foreach line [split $loads \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit load] || $load <= 0.85 * $limit} {
        continue
    }
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {$cell eq "" || ![regexp {^(sg13g2_\w+)_(\d+)$} [get_property $cell ref_name] -> family size]} {
        continue
    }
    set larger [get_lib_cells -quiet */${family}_[expr {2 * $size}]]
    if {$larger ne ""} {
        lappend resized [list [get_full_name $cell] [get_name [lindex $larger 0]]]
    }
}
puts "eco: [llength $resized] drivers near their load limit resized"
if {[llength $resized]} {
    global_route -start_incremental
    foreach item $resized {
        replace_cell {*}$item
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/$stage.drc.rpt
}

# A marker that the router leaves behind (one TopMetal1 spacing marker on a
# rerouted net in run albertite_trg-11) goes by routing its nets again
route_mend $stage

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies $supply_nets
route_check $stage
