# Capture registers at the SRAM data pins
#
# Each SRAM's read data is captured by one register per bit, which the
# memory test and host reads share. Timing-driven placement drew the
# registers of channels 1 and 2 towards the AXI read mux, across the SRAM
# block from their pins (record albertite_trg_eco-01), so each register is
# put on the first two rows beyond the SRAM's halo, under its own pin, and
# held there while the chains are stitched and the rest is placed again.
# The registers are found before global placement, which may buffer the
# SRAM outputs.

proc capture_registers {} {
    set registers {}
    foreach sram [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
            lappend registers $sram [capture_registers_of $sram]
        }
    }
    return $registers
}

proc capture_registers_of {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lappend registers $bit $inst $iterm
            }
        }
    }
    return $registers
}

proc place_capture_registers {registers halo report} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set rows [$block getRows]
    set handle [open $report w]
    puts $handle "sram bit register x_um y_um"
    set placed 0
    foreach {sram bits} $registers {
        set box [$sram getBBox]
        set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]

        # Pins face down in orientation N, up in MX
        set pins_down [expr {[$sram getOrient] eq "R0"}]
        set levels {}
        foreach row $rows {
            set row_box [$row getBBox]
            if {$pins_down && [$row_box yMax] <= [$box yMin] - $margin} {
                dict lappend levels [$row_box yMin] $row
            } elseif {!$pins_down && [$row_box yMin] >= [$box yMax] + $margin} {
                dict lappend levels [$row_box yMin] $row
            }
        }
        set heights [lsort -integer {*}[expr {$pins_down ? "-decreasing" : ""}] [dict keys $levels]]

        foreach {bit inst iterm} $bits {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set width [[$inst getMaster] getWidth]
            set row NULL
            foreach candidate [dict get $levels [lindex $heights [expr {$bit % 2}]]] {
                set candidate_box [$candidate getBBox]
                if {[$candidate_box xMin] <= $pin_x - $width && $pin_x + $width <= [$candidate_box xMax]} {
                    set row $candidate
                }
            }
            if {$row eq "NULL"} {
                error "capture: no row beside [$sram getName] at bit $bit"
            }
            set row_box [$row getBBox]
            set x [expr {[$row_box xMin] + round(($pin_x - $width / 2 - [$row_box xMin]) / double($site_width)) * $site_width}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            puts $handle [format "%s %d %s %.2f %.2f" [$sram getName] $bit [$inst getName] \
                [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {[$row_box yMin] / double([$block getDbUnitsPerMicron])}]]
            incr placed
        }
    }
    close $handle
    puts "capture: $placed read data registers placed at their SRAM pins"
    return $placed
}

proc release_capture_registers {registers} {
    foreach {sram bits} $registers {
        foreach {bit inst iterm} $bits {
            $inst setPlacementStatus PLACED
        }
    }
}
