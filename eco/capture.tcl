# Procedures of the capture-register ECO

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

# The register's data input goes onto the SRAM's output net; the buffers,
# their nets and any diode left on those nets are removed
proc eco_remove_buffers {captures} {
    set removed 0
    foreach capture $captures {
        lassign $capture pin register buffers
        if {![llength $buffers]} {
            continue
        }
        set data [$register findITerm D]
        $data disconnect
        $data connect [$pin getNet]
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
    }
    return $removed
}

# Rows below an SRAM's bottom edge and its halo, nearest first
proc eco_rows_below {block sram halo} {
    set limit [expr {[[$sram getBBox] yMin] - $halo}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $limit} {
            lappend rows [$box yMin]
        }
    }
    return [lsort -integer -decreasing -unique $rows]
}

proc eco_place {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend ::eco_placed [$inst getName]
}

# Registers under their pins, alternate pins on the two rows below the halo,
# since a register is wider than the pin pitch
proc eco_place_at_pins {block sram captures} {
    global sram_halo
    set micron [$block getDbUnitsPerMicron]
    set rows [eco_rows_below $block $sram [expr {round($sram_halo * $micron)}]]
    set ordered [lsort -integer -index 0 [lmap capture $captures {
        set box [[lindex $capture 0] getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [lindex $capture 1]
    }]]
    set index 0
    foreach item $ordered {
        lassign $item x register
        eco_place $register $x [lindex $rows [expr {$index % 2}]]
        incr index
    }
}

proc eco_center_x {insts} {
    set sum 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {$sum / [llength $insts]}]
}

# The registers' clock comes from the leaf drivers of their clock gate's
# tree, which clustered them where they stood. Sorted by their new place,
# they are dealt out again to those leaves, eight at most to a leaf, and
# the leaves to the tree's level above, each driver at the middle of its
# loads on the next row down.
proc eco_regroup_clock {block sram captures} {
    global sram_halo
    set micron [$block getDbUnitsPerMicron]
    set rows [eco_rows_below $block $sram [expr {round($sram_halo * $micron)}]]
    set registers [lmap capture $captures {lindex $capture 1}]

    # Leaves and the level above
    set leaves {}
    foreach register $registers {
        set leaf [[eco_output_driver [[$register findITerm CLK] getNet]] getInst]
        if {$leaf ni $leaves} {
            lappend leaves $leaf
        }
    }
    set mids {}
    foreach leaf $leaves {
        foreach iterm [eco_sinks [[eco_output $leaf] getNet]] {
            if {[$iterm getInst] ni $registers} {
                error "eco: clock leaf [$leaf getName] also drives [[$iterm getInst] getName]"
            }
        }
        set input [eco_input $leaf]
        set mid [[eco_output_driver [$input getNet]] getInst]
        if {$mid ni $mids} {
            lappend mids $mid
        }
    }
    foreach mid $mids {
        foreach iterm [eco_sinks [[eco_output $mid] getNet]] {
            if {[$iterm getInst] ni $leaves} {
                error "eco: clock driver [$mid getName] also drives [[$iterm getInst] getName]"
            }
        }
    }
    if {[llength $registers] > 8 * [llength $leaves]} {
        error "eco: [llength $registers] registers on [llength $leaves] clock leaves"
    }

    # Registers to leaves
    set sorted [lsort -integer -index 0 [lmap register $registers {list [eco_center_x [list $register]] $register}]]
    set count [llength $leaves]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sorted] / $count}]
        set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
        lappend groups [lmap item [lrange $sorted $first $last] {lindex $item 1}]
    }
    foreach leaf $leaves group $groups {
        set net [[eco_output $leaf] getNet]
        foreach register $group {
            set clock [$register findITerm CLK]
            $clock disconnect
            $clock connect $net
        }
        if {[[$leaf getMaster] getName] in {sg13g2_inv_1 sg13g2_inv_2}} {
            $leaf swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
        }
        eco_place $leaf [eco_center_x $group] [lindex $rows 2]
    }

    # Leaves to the level above
    set count [llength $mids]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $leaves] / $count}]
        set last [expr {($index + 1) * [llength $leaves] / $count - 1}]
        set mid [lindex $mids $index]
        set net [[eco_output $mid] getNet]
        set part [lrange $leaves $first $last]
        foreach leaf $part {
            set input [eco_input $leaf]
            $input disconnect
            $input connect $net
        }
        eco_place $mid [eco_center_x $part] [lindex $rows 3]
    }
    puts "eco: [$sram getName]: [llength $registers] capture registers on [llength $leaves] clock leaves under [llength $mids] drivers"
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

# How far the legaliser put each placed cell from where the ECO asked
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
# capacitance; it gets the next size of its footprint. A slew seen at a
# load pin counts for the net's driver. Each item is the timer's name, the
# new cell and the database's name.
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
        }
    }
    return $resized
}

# Worst setup paths and the capture registers' slack
proc eco_slack_report {file} {
    report_worst_slack -max -digits 4 > $file
    report_worst_slack -min -digits 4 >> $file
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {cap slew fanout} -digits 4 >> $file
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
        -fields {cap slew fanout} -digits 4 >> $file
}

proc eco_depth {net} {
    set depth 0
    while 1 {
        set driver [eco_output_driver $net]
        set inst [$driver getInst]
        if {$inst eq "NULL" || ![eco_is_buffer $inst]} {
            return $depth
        }
        set net [[eco_input $inst] getNet]
        incr depth
    }
}

# A buffer left with no load goes, and so does the one before it if that
# is left with none in turn
proc eco_remove_dead {net} {
    while {![llength [eco_sinks $net]]} {
        set driver [eco_output_driver $net]
        set inst [$driver getInst]
        if {$inst eq "NULL" || ![eco_is_buffer $inst]} {
            return
        }
        set input [[eco_input $inst] getNet]
        foreach iterm [$net getITerms] {
            if {[eco_is_diode [$iterm getInst]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::eco_removed_buffers
        set net $input
    }
}
set ::eco_removed_buffers 0

# The net of a buffer tree nearest its root with room for one more load.
# The root's own driver is left alone, since a long wire there slows the
# whole tree.
proc eco_tree_room {net} {
    while 1 {
        set inst [[eco_output_driver $net] getInst]
        if {$inst eq "NULL" || ![eco_is_buffer $inst]} {
            break
        }
        set net [[eco_input $inst] getNet]
    }
    set front [list $net]
    set depth 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set sinks [eco_sinks $net]
            if {$depth && [llength $sinks] < 8} {
                return $net
            }
            foreach iterm $sinks {
                if {[eco_is_buffer [$iterm getInst]]} {
                    lappend next [[eco_output [$iterm getInst]] getNet]
                }
            }
        }
        set front $next
        incr depth
    }
    error "eco: no net of the tree of [$net getName] has room for one more load"
}

# The moved registers' reset and scan enable come from the buffer trees
# that served them where they stood, now 300 um away across the SRAM. Each
# such pin of a channel's registers is fed again from buffers of its own
# beside them: a trunk buffer beside the driver of the tree's net nearest
# its root that has room for one more load, and a buffer for each eight
# registers in a row.
proc eco_local_feed {block sram captures terminal name} {
    global sram_halo
    set micron [$block getDbUnitsPerMicron]
    set rows [eco_rows_below $block $sram [expr {round($sram_halo * $micron)}]]
    set registers [lsort -integer -index 0 [lmap capture $captures {
        list [eco_center_x [list [lindex $capture 1]]] [lindex $capture 1]
    }]]
    set registers [lmap item $registers {lindex $item 1}]

    # Nets that feed the pins now, and the tree's net for the trunk
    set nets {}
    foreach register $registers {
        set net [[$register findITerm $terminal] getNet]
        if {$net ni $nets} {
            lappend nets $net
        }
    }
    set feed [eco_tree_room [lindex $nets 0]]

    # Trunk and row buffers
    set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
    set row_master [[ord::get_db] findMaster sg13g2_buf_4]
    set trunk [odb::dbInst_create $block $trunk_master ${name}_trunk]
    set trunk_net [odb::dbNet_create $block ${name}_trunk_net]
    [$trunk findITerm A] connect $feed
    [$trunk findITerm X] connect $trunk_net
    set box [[[eco_output_driver $feed] getInst] getBBox]
    eco_place $trunk [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    set count [expr {([llength $registers] + 7) / 8}]
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $registers [expr {8 * $index}] [expr {8 * $index + 7}]]
        set buffer [odb::dbInst_create $block $row_master ${name}_$index]
        set net [odb::dbNet_create $block ${name}_net_$index]
        [$buffer findITerm A] connect $trunk_net
        [$buffer findITerm X] connect $net
        foreach register $group {
            set iterm [$register findITerm $terminal]
            $iterm disconnect
            $iterm connect $net
        }
        eco_place $buffer [eco_center_x $group] [lindex $rows 4]
    }
    foreach old [lmap net $nets {$net getName}] {
        set net [$block findNet $old]
        if {$net ne "NULL"} {
            eco_remove_dead $net
        }
    }
    puts "eco: [$sram getName]: $terminal of [llength $registers] registers from [llength $nets] nets moved to $count buffers behind a trunk on [$feed getName]"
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

proc eco_distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

# The scan chains run on through the moved registers as they were
# stitched, so a register left in the north strip can now drive a scan
# input across the SRAM, beside its own logic, and a moved register one in
# the north strip. Each such link farther than 100 um gets a buffer beside
# its driver, which keeps the long wire off the functional net.
proc eco_scan_links {block captures} {
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set registers [lmap capture $captures {lindex $capture 1}]
    set links {}
    foreach register $registers {
        set scan_in [$register findITerm SCD]
        set driver [[eco_output_driver [$scan_in getNet]] getInst]
        if {$driver ne "NULL" && $driver ni $registers} {
            lappend links $scan_in $driver
        }
        foreach iterm [eco_sinks [[$register findITerm Q] getNet]] {
            if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ni $registers} {
                lappend links $iterm $register
            }
        }
    }
    set count 0
    foreach {scan_in driver} $links {
        if {[eco_distance [$scan_in getInst] $driver] <= 100 * $micron} {
            continue
        }
        set net [$scan_in getNet]
        set buffer [odb::dbInst_create $block $master eco_scan_link_$count]
        set link [odb::dbNet_create $block eco_scan_link_net_$count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $link
        $scan_in disconnect
        $scan_in connect $link
        set box [$driver getBBox]
        eco_place $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
        incr count
    }
    return $count
}

# Delay cells at the inputs that sign-off's extraction reads short of the
# hold margin in either mode at the fast corner, where setup leaves room.
# The shift mode is timed in a scene of its own, as sign-off times it.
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
