# Abstract and timing views of a routed level, in a session with one corner

source flow/lib/setup.tcl
source flow/lib/reports.tcl

stage_parasitics $previous
write_timing_model -library_name ${level}_$corners $build/views/${level}_$corners.lib
report_clock_latency -corner $corners > $build/views/${level}_$corners.latency.rpt

if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

    # Pin order for the hand-off, west to east along each edge
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {$y >= [$die yMax] - [$box dy]} {
            set edge north
        } elseif {$y <= [$die yMin] + [$box dy]} {
            set edge south
        } elseif {$x <= [$die xMin] + [$box dx]} {
            set edge west
        } else {
            set edge east
        }
        set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
        lappend pins [list $edge $x $y [$bterm getName] [string tolower [$bterm getIoType]] [$layer getName]]
    }
    set handle [open $build/views/${level}_pins.csv w]
    puts $handle "order,port,direction,edge,x_um,y_um,layer"
    set order 0
    foreach pin [lsort -index 1 -integer [lsort -index 2 -integer $pins]] {
        lassign $pin edge x y name direction layer
        puts $handle [format "%d,%s,%s,%s,%.3f,%.3f,%s" $order $name $direction $edge \
            [expr {$x / $micron}] [expr {$y / $micron}] $layer]
        incr order
    }
    close $handle
}
