# Top floorplan: tiles in a row along the south, SRAMs back to back above the
# spine, halos and channels free of rows, the die's aspect

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "trg_channel"} {
        lappend tiles $inst
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend srams $inst
    }
}
if {[llength $tiles] != 4 || [llength $srams] != 4} {
    fail "macros: [llength $tiles] tiles and [llength $srams] SRAMs, the plan has four of each"
}

# Die 1.5 times as wide as tall
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.01} {
    fail "die aspect [format %.3f $aspect], the plan has 1.5"
} else {
    pass "die aspect [format %.3f $aspect]"
}

# Tiles: orientation N, on the core's south edge, channels of 20 to 40 um
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
set previous ""
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$tile getOrient] ne "R0"} {
        fail "tile [$tile getName] in [$tile getOrient], the plan has N"
    }
    if {[um [expr {[$box yMin] - [$die yMin]}]] > $die_margin + 0.01} {
        fail "tile [$tile getName] stands above the core's south edge"
    }
    if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {$channel < 20.0 || $channel > 40.0} {
            fail "channel of [format %.2f $channel] um before [$tile getName], the plan has 20 to 40"
        } else {
            pass "channel of [format %.2f $channel] um before [$tile getName]"
        }
    }
    set previous $tile
}

# SRAMs: the lower row in N with its pins down, the upper row in FS with its
# pins up, back to back; channels 1 and 2 below, 0 and 3 above
set rows_by_y [lsort -unique -integer [lmap sram $srams {[$sram getBBox] yMin}]]
foreach sram $srams {
    set name [$sram getName]
    regexp {(\d+)\D*$} $name -> channel
    set lower [expr {[[$sram getBBox] yMin] == [lindex $rows_by_y 0]}]
    set wanted [expr {$lower ? "R0" : "MX"}]
    if {[$sram getOrient] ne $wanted} {
        fail "SRAM $name in [$sram getOrient], its row wants $wanted"
    }
    if {$lower != ($channel in {1 2})} {
        fail "SRAM $name of channel $channel is in the wrong row"
    }
}
if {[llength $rows_by_y] == 2} {
    pass "SRAM rows and orientations"
}

# Halos: no row within the halo of an SRAM, none in the tile channels
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set keepouts {}
set halo [expr {round($sram_halo * $micron) - 1}]
foreach sram $srams {
    set box [$sram getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] [$sram getName]
}
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    lappend keepouts [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$left getBBox] yMax]] \
        "channel after [$left getName]"
}
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {keepout name} $keepouts {
        if {[overlaps $row_box $keepout]} {
            fail "row [$row getName] lies in the keep-out of $name"
            incr intruders
        }
    }
}
if {!$intruders} {
    pass "[expr {[llength $keepouts] / 2}] keep-outs free of rows"
}
