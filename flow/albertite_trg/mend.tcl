# Markers that a detailed route leaves on a few nets: those nets' wires are
# destroyed and routed again, up to the given number of rounds. The router
# takes the same way again unless something changes, so each marker's box,
# widened by a micron, is closed on its layer while the nets are routed
# again, and opened afterwards. Over the SRAMs the router had left two
# TopMetal1 jogs between neighbouring tracks, one on a clock net and one on
# a signal net, at the same places in every round. Supply nets are never
# touched; a marker without a signal or clock net among its sources ends
# the mending, and route_check then fails the stage.
proc route_mend {stage {rounds 3}} {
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
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && $name ni $nets} {
                    lappend nets $name
                }
            }
        }
        if {![llength $nets]} {
            puts "route: $markers markers on no signal or clock net; nothing to mend"
            return
        }
        puts "route: mending round $round, $markers markers, wires of [join $nets {, }] routed again"
        set closed {}
        set tech [[ord::get_db] getTech]
        set micron [$block getDbUnitsPerMicron]
        foreach {-> x1 y1 x2 y2 layer_name} [regexp -all -inline -line \
                {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || $layer_name eq "Metal1"} {
                continue
            }
            lappend closed [odb::dbObstruction_create $block $layer \
                [expr {round(($x1 - 1.0) * $micron)}] [expr {round(($y1 - 1.0) * $micron)}] \
                [expr {round(($x2 + 1.0) * $micron)}] [expr {round(($y2 + 1.0) * $micron)}]]
        }
        global_route -start_incremental
        foreach name $nets {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $reports/$stage.drc.rpt
        foreach obstruction $closed {
            odb::dbObstruction_destroy $obstruction
        }
    }
}
