# albertite_trg reset trees: one planned buffer tree for each reset group
#
# Left to repair, each group's net became chains of up to 13 single-strength
# rebuffer and slew buffers from the synchronizer in the spine's middle, 4.8
# ns deep and 11,900 um2 in all (record albertite_trg-15). Here each group's
# clear pins and reset terms are split by location into clusters of at most
# eight, each cluster gets a buffer at its middle, and the buffers are
# clustered again the same way until the bypass multiplexer drives eight or
# fewer, which then stands at their middle.

# Cells of the trees: leaves drive at most eight pins in a cluster, upper
# levels the spans between clusters
set reset_tree_leaf sg13g2_buf_2
set reset_tree_trunk sg13g2_buf_4
set reset_tree_fanout 8

# Points are {x y payload}; splits the list at the median of its longer
# span until each part holds at most size points
proc reset_tree_clusters {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]

    # Parts whose sizes are multiples of size keep the clusters full
    set clusters [expr {int(ceil([llength $points] / double($size)))}]
    set half [expr {int(ceil($clusters / 2.0)) * $size}]
    if {$half >= [llength $points]} {
        set half [expr {[llength $points] / 2}]
    }
    return [concat [reset_tree_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [reset_tree_clusters [lrange $sorted $half end] $size]]
}

proc reset_tree_middle {points} {
    set count [llength $points]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count))}]
    return [list $x $y]
}

proc build_reset_tree {driver report} {
    global reset_tree_leaf reset_tree_trunk reset_tree_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [[$driver findITerm X] getNet]
    set buffers {}
    set name [string map {\\ {} / _ . _ [ _ ] _} [$driver getName]]

    # Loads as points, through the buffers that synthesis put on the net,
    # which go
    set points {}
    set nets [list $net]
    set removed 0
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                lappend nets $output
                lappend buffers $inst
                continue
            }
            set box [$iterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter] $iterm]
        }
    }
    foreach point $points {
        [lindex $point 2] disconnect
    }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    set loads [llength $points]
    set level 0
    set cells 0
    while {[llength $points] > $reset_tree_fanout} {
        set master [$db findMaster [expr {$level == 0 ? $reset_tree_leaf : $reset_tree_trunk}]]
        set next {}
        set index 0
        foreach cluster [reset_tree_clusters $points $reset_tree_fanout] {
            lassign [reset_tree_middle $cluster] x y
            set buffer [odb::dbInst_create $block $master reset_tree_${name}_${level}_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block reset_tree_net_${name}_${level}_$index]
            [$buffer findITerm X] connect $output
            foreach point $cluster {
                set iterm [lindex $point 2]
                catch {$iterm disconnect}
                $iterm connect $output
            }
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
            incr cells
        }
        set points $next
        incr level
    }
    foreach point $points {
        set iterm [lindex $point 2]
        catch {$iterm disconnect}
        $iterm connect $net
    }

    # The multiplexer at the middle of what it drives
    lassign [reset_tree_middle $points] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts $report [format "%s loads %d levels %d buffers %d (%d taken off) at %.1f %.1f" [$driver getName] $loads $level $cells $removed \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

proc build_reset_trees {report} {
    set handle [open $report w]
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *reset_sync*g_leaf*u_bypass [$inst getName]]} {
            lappend drivers $inst
        }
    }
    foreach driver $drivers {
        build_reset_tree $driver $handle
    }
    close $handle
    global_connect
}

# The second stage's trunk to the multiplexers, which now stand at their
# groups: a buf_16 beside the stage drives one buf_16 at the middle of each
# group of eight multiplexers. Repair had strung up to six buffers along it,
# two of them 12 um apart, and the trigger's path through its clear to the
# timebase ports missed by 0.32 ns in the flow.
proc build_reset_trunk {stage report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set net [[$stage findITerm Q] getNet]
    set name [lindex [split [string map {\\ {}} [$stage getName]] /] 0]
    set points {}
    set nets [list $net]
    set buffers {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
                lappend buffers $inst
                continue
            }
            set box [$iterm getBBox]
            lappend points [list [$box xCenter] [$box yCenter] $iterm]
        }
    }
    foreach point $points {
        [lindex $point 2] disconnect
    }
    foreach inst $buffers {
        set buffer_net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $buffer_net
    }

    set box [$stage getBBox]
    set root [odb::dbInst_create $block $master ${name}_trunk_root]
    $root setLocation [$box xMin] [$box yMin]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $net
    set root_net [odb::dbNet_create $block ${name}_trunk_root_net]
    [$root findITerm X] connect $root_net
    set index 0
    set trunk [list $root]
    foreach cluster [reset_tree_clusters $points 8] {
        if {[llength $points] <= 8} {
            set target $root_net
        } else {
            lassign [reset_tree_middle $cluster] x y
            set branch [odb::dbInst_create $block $master ${name}_trunk_$index]
            $branch setLocation $x $y
            $branch setPlacementStatus PLACED
            [$branch findITerm A] connect $root_net
            lappend trunk $branch
            set target [odb::dbNet_create $block ${name}_trunk_net_$index]
            [$branch findITerm X] connect $target
            incr index
        }
        foreach point $cluster {
            [lindex $point 2] connect $target
        }
    }
    foreach cell $trunk {
        $cell setDoNotTouch 1
    }
    puts $report [format "%s trunk: %d loads, %d branches (%d buffers taken off)" [$stage getName] [llength $points] \
        $index [llength $buffers]]
}
