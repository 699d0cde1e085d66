# Procedures of the read-path ECO

# Cells that the ECO places; all others keep their sites
set ::eco_placed {}

proc eco_srams {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc eco_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc eco_is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc eco_is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Each data output of the SRAM, followed through single-load buffers and
# inverter pairs to the register that it feeds: {pin register buffers}
proc eco_capture_registers {sram} {
    set captures {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set buffers {}
        while 1 {
            set sinks [eco_sinks $net]
            if {[llength $sinks] != 1} {
                error "eco: [$net getName] from [$sram getName]/[[$iterm getMTerm] getName] has [llength $sinks] loads"
            }
            set sink [lindex $sinks 0]
            set inst [$sink getInst]
            if {[eco_is_buffer $inst] || [eco_is_inverter $inst]} {
                lappend buffers $inst
                set net [[eco_output $inst] getNet]
                continue
            }
            if {[[$sink getMTerm] getName] ne "D" || ![string match sg13g2_*dfrbpq_* [[$inst getMaster] getName]]} {
                error "eco: [$sram getName]/[[$iterm getMTerm] getName] reaches [$inst getName]/[[$sink getMTerm] getName], no register"
            }
            set inverters [llength [lmap buffer $buffers {if {[eco_is_inverter $buffer]} {set buffer} else continue}]]
            if {$inverters % 2} {
                error "eco: [$sram getName]/[[$iterm getMTerm] getName] reaches [$inst getName] through $inverters inverters"
            }
            lappend captures [list $iterm $inst $buffers]
            break
        }
    }
    return $captures
}

proc eco_place {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend ::eco_placed [$inst getName]
}

proc eco_output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no driver"
}

proc eco_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no input"
}

# Where the legalizer put each cell that the ECO placed
proc eco_report_moves {block file} {
    set handle [open $file w]
    set micron [$block getDbUnitsPerMicron]
    foreach name $::eco_placed {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        puts $handle [format "%s %s %.2f %.2f" $name [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    }
    close $handle
}

# A driver above 0.85 of its load or slew limit at the slow corner would
# break it in sign-off's extraction, which reads 1.12 times the rules'
# capacitance; it gets the next size of its footprint, or a buf_4 beside
# it for all its loads where there is none. A slew seen at a load pin
# counts for the net's driver. Each item is the timer's name, the new cell
# (empty for a buffer) and the database's name.
proc eco_resize_near_limits {} {
    with_output_to_variable loads {report_check_types -max_capacitance -max_count 2000 -digits 4 -corner slow}
    with_output_to_variable slews {report_check_types -max_slew -max_count 2000 -digits 4 -corner slow}
    set resized {}
    foreach line [concat [split $loads \n] [split $slews \n]] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit load] || $load <= 0.85 * $limit} {
            continue
        }
        set found [get_pins -quiet $pin]
        if {$found ne "" && [get_property $found direction] eq "input"} {
            set found [get_pins -quiet -of_objects [get_nets -quiet -of_objects $found] -filter "direction == output"]
        }
        set cell [get_cells -quiet -of_objects $found]
        if {[llength $cell] != 1 || [lsearch -exact -index 0 $resized [get_full_name $cell]] >= 0} {
            continue
        }
        if {![regexp {^(sg13g2_\w+)_(\d+)$} [get_property $cell ref_name] -> family size]} {
            continue
        }
        set larger [get_lib_cells -quiet */${family}_[expr {2 * $size}]]
        if {$larger ne ""} {
            lappend resized [list [get_full_name $cell] [get_name [lindex $larger 0]] [[sta::sta_to_db_inst $cell] getName]]
        } else {
            lappend resized [list [get_full_name $cell] {} [[sta::sta_to_db_inst $cell] getName]]
        }
    }
    return $resized
}

# Worst setup and hold paths
proc eco_slack_report {file} {
    report_worst_slack -max -digits 4 > $file
    report_worst_slack -min -digits 4 >> $file
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {cap slew fanout} -digits 4 >> $file
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
        -fields {cap slew fanout} -digits 4 >> $file
}

# Parasitics as sign-off extracts them: the kit's rules with via
# resistances, read back with the capacitance scaled for each corner (1.12
# at slow, 0.88 at fast). The layers' resistances are put back afterwards.
proc eco_signoff_parasitics {file} {
    set tech [ord::get_db_tech]
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set kept {}
    foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set layer [$tech findLayer $name]
        lappend kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $file
    foreach {layer ohms} $kept {
        $layer setResistance $ohms
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set handle [open $file.$corner w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $handle
        read_spef -corner $corner $file.$corner
    }
}

# Inputs that the extraction reads short of the hold margin at the fast
# corner of the mode in force, where setup keeps 1 ns for a delay cell
proc eco_hold_pins {corner margin} {
    set found {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] ne "input" || [get_property $pin slack_max] < 1.0} {
            continue
        }
        lappend found [get_full_name $pin]
    }
    return $found
}

# A capture register away from its SRAM's pin was reached through small
# buffers or inverter pairs placed along the way, the first of them
# driving the long wire (in release 1.1's worst path a buf_2 at the pin
# drove 0.23 pF with 0.72 ns of slew). The paths farther than the reach
# with less setup slack than the bound are picked before any edit.
proc eco_slow_captures {block captures reach bound} {
    set micron [$block getDbUnitsPerMicron]
    set picked {}
    foreach capture $captures {
        lassign $capture pin register buffers
        set box [$pin getBBox]
        set place [$register getBBox]
        if {abs([$place xMin] - [$box xCenter]) + abs([$place yMin] - [$box yCenter]) <= $reach * $micron} {
            continue
        }
        set data_pin [get_pins -quiet [$register getName]/D]
        if {$data_pin eq ""} {
            error "eco: no timer pin for [$register getName]/D"
        }
        if {[get_property $data_pin slack_max] < $bound} {
            lappend picked $capture
        }
    }
    return $picked
}

# Each picked path loses its chain, and one buf_4 beside the pin, just
# outside the SRAM's halo, drives the whole wire. A buf_8 would gain little
# more and take the top over its utilization window.
proc eco_read_buffers {block sram captures} {
    global sram_halo
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set channel [regexp -inline {\d+} [$sram getName]]
    set halo [expr {round($sram_halo * $micron)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set count 0
    set removed 0
    foreach capture $captures {
        lassign $capture pin register buffers
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach buffer $buffers {
            set net [[eco_output $buffer] getNet]
            foreach iterm [$net getITerms] {
                if {[eco_is_diode [$iterm getInst]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
        set bit [regexp -inline {\d+} [[$pin getMTerm] getName]]
        set buffer [odb::dbInst_create $block $master eco_read_${channel}_$bit]
        set net [odb::dbNet_create $block eco_read_net_${channel}_$bit]
        [$buffer findITerm A] connect [$pin getNet]
        [$buffer findITerm X] connect $net
        set data [$register findITerm D]
        $data disconnect
        $data connect $net
        set sram_box [$sram getBBox]
        if {$y < [$sram_box yCenter]} {
            set row [expr {[$sram_box yMin] - $halo - $row_height}]
        } else {
            set row [expr {[$sram_box yMax] + $halo}]
        }
        eco_place $buffer $x $row
        incr count
    }
    puts "eco: [$sram getName]: $count read paths driven by a buffer at the pin in place of $removed cells"
    return $count
}

# Worst setup and hold over both corners, for the record
proc eco_step {name} {
    global reports
    with_output_to_variable setup {report_worst_slack -max -digits 4}
    with_output_to_variable hold {report_worst_slack -min -digits 4}
    regexp {(-?[0-9.]+)\s*$} [string trim $setup] -> setup
    regexp {(-?[0-9.]+)\s*$} [string trim $hold] -> hold
    set line [format "eco step %-22s setup %+.4f ns  hold %+.4f ns  cells %d" $name $setup $hold \
        [llength [[ord::get_db_block] getInsts]]]
    puts $line
    set handle [open $reports/steps.txt a]
    puts $handle $line
    close $handle
}
