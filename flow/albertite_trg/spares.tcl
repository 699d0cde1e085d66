# Spare cells for a later metal-only fix
#
# Groups stand beside the logic that a fix would most likely touch, each
# with enough kinds for a small state machine or a gate-level change. Their
# inputs are tied, their outputs open, and they join no scan chain. The
# flops keep their clock pins tied as well, so the tree builder never sees
# them; the other spares are dont_touch so that repair leaves them alone.

set spare_mix {
    dfrbpq_1 1 sdfrbpq_1 1 nand2_1 2 nor2_1 2 inv_1 2 mux2_1 1 xor2_1 1 a21o_1 1 a22oi_1 1
}

# Group name and the cells whose centre it takes
set spare_groups {}
for {set channel 0} {$channel < 4} {incr channel} {
    lappend spare_groups spine$channel "u_spine$channel/u_deskew/* u_spine$channel/u_tracker/*"
    lappend spare_groups qualifier$channel "u_spine$channel/u_qualifier/*"
    lappend spare_groups writer$channel "u_spine$channel/u_record_writer/*"
}
lappend spare_groups registers "u_register_file/*"
lappend spare_groups slave "u_axi_slave/*"
lappend spare_groups trigger "u_trigger/*"
lappend spare_groups mbist "u_mbist/*"

# The group's anchor is the cell of its logic nearest the logic's centre, so
# that a centre that falls on an SRAM or a tile still gets a free site near
proc spare_anchor {patterns} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
                break
            }
        }
    }
    if {![llength $cells]} {
        return {}
    }
    set x 0.0
    set y 0.0
    foreach cell $cells {
        set x [expr {$x + [lindex $cell 0]}]
        set y [expr {$y + [lindex $cell 1]}]
    }
    set x [expr {$x / [llength $cells]}]
    set y [expr {$y / [llength $cells]}]
    set best {}
    set distance inf
    foreach cell $cells {
        set d [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $cell
        }
    }
    return $best
}

proc spare_tie {block name master} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return [list $inst $net]
}

proc place_spares {groups mix report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set handle [open $report w]
    puts $handle "group cells area_um2 x_um y_um"
    set total 0
    set total_area 0.0
    foreach {group patterns} $groups {
        set centre [spare_anchor $patterns]
        if {$centre eq {}} {
            error "spares: no cells match $patterns for group $group"
        }
        lassign $centre x y
        lassign [spare_tie $block spare_${group}_tielo [$db findMaster sg13g2_tielo]] low_inst low
        lassign [spare_tie $block spare_${group}_tiehi [$db findMaster sg13g2_tiehi]] high_inst high
        set members [list $low_inst $high_inst]
        foreach {kind count} $mix {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster sg13g2_$kind] spare_${group}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    # reset inactive, everything else low
                    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }
                lappend members $inst
            }
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        set area 0.0
        set offset 0
        foreach inst $members {
            set master [$inst getMaster]
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            if {![string match *df* [$master getName]]} {
                $inst setDoNotTouch 1
            }
            incr offset [$master getWidth]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
        }
        puts $handle [format "%s %d %.1f %.1f %.1f" $group [llength $members] $area [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
        incr total [llength $members]
        set total_area [expr {$total_area + $area}]
    }
    global_connect
    puts $handle [format "total %d %.1f" $total $total_area]
    close $handle
    puts [format "spares: %d cells in %d groups, %.0f um2" $total [expr {[llength $groups] / 2}] $total_area]
}
