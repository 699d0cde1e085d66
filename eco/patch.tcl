# Procedures of the metal-only ECO: rewiring spare cells, and the checks
# that the base layers stay as they were

# Nets whose pins change, so that their wires are routed again
set ::eco_touched {}
set ::eco_held {}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getName] ni $::eco_touched} {
        lappend ::eco_touched [$net getName]
    }
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# A net of release 1.3 that the patch taps, checked against the cell and
# pin that drive it there, since anonymous names are only stable while
# release 1.3 rebuilds exactly
proc eco_tap {name master pin} {
    set net [eco_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $master]
            || [[$driver getMTerm] getName] ne $pin} {
        error "eco: net $name is not driven by a $master/$pin as in release 1.3"
    }
    return $net
}

# Connect an instance pin to a net, taking it off the net that it had
proc eco_connect {inst_name pin net} {
    set inst [eco_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    eco_touch $old
    # The spares' tie nets are dont_touch, which also guards their pins
    foreach held [list $old $net] {
        if {$held ne "NULL" && [$held isDoNotTouch]} {
            $held setDoNotTouch 0
            lappend ::eco_held $held
        }
    }
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
}

# Tie nets get their dont_touch back once the patch is in
proc eco_hold_again {} {
    foreach net [lsort -unique $::eco_held] {
        $net setDoNotTouch 1
    }
    set ::eco_held {}
}

# A spare cell taken into use: its inputs leave the group's tie nets
proc eco_use_spare {name} {
    set inst [eco_inst $name]
    if {![string match spare_* $name]} {
        error "eco: $name is no spare cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "eco: spare $name already drives [[$iterm getNet] getName]"
        }
    }
    $inst setDoNotTouch 0
    lappend ::eco_spares $name
    return $inst
}

# New net from a spare cell's output
proc eco_output_net {inst_name pin net_name} {
    set block [ord::get_db_block]
    if {[$block findNet $net_name] ne "NULL"} {
        error "eco: net $net_name exists"
    }
    set net [odb::dbNet_create $block $net_name]
    [[eco_inst $inst_name] findITerm $pin] connect $net
    eco_touch $net
    return $net
}

# Every placed instance with its master, place and orientation
proc eco_placement {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $rows]
}

# The ECO adds, removes, moves and resizes nothing
proc eco_compare_placement {before after file} {
    set handle [open $file w]
    set differ 0
    if {[llength $before] != [llength $after]} {
        puts $handle "instances before [llength $before], after [llength $after]"
        incr differ
    }
    foreach row $before other $after {
        if {$row ne $other} {
            puts $handle "before: $row"
            puts $handle "after:  $other"
            incr differ
        }
    }
    puts $handle "instances [llength $after], differing $differ"
    close $handle
    if {$differ} {
        error "eco: the placement changed; see $file"
    }
}

# The top's scan chains of the start report, traced again from each scan_in
# port through scan data pins, buffers and inverters to its scan_out port
proc eco_scan_chains {start file} {
    set block [ord::get_db_block]
    set handle [open $start]
    set ports {}
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
        lappend ports [lindex $line 1]
    }
    close $handle
    set handle [open $file w]
    puts $handle "chain scan_in scan_out length first last"
    set chain 0
    foreach port $ports {
        regexp {\[(\d+)\]} $port -> index
        set net [[$block findBTerm $port] getNet]
        set length 0
        set first ""
        set last ""
        set end ""
        while {$end eq ""} {
            set next ""
            set front [list $net]
            while {[llength $front] && $next eq "" && $end eq ""} {
                set hop [lindex $front 0]
                set front [lrange $front 1 end]
                foreach bterm [$hop getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        set end [$bterm getName]
                    }
                }
                foreach iterm [$hop getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "SCD"} {
                        set next $inst
                        break
                    }
                    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend front [$output getNet]
                            }
                        }
                    }
                }
            }
            if {$next ne ""} {
                incr length
                set name [string map {\\ {}} [$next getName]]
                if {$first eq ""} {
                    set first $name
                }
                set last $name
                set net [[$next findITerm Q] getNet]
                if {$length > 5000} {
                    error "eco: chain from $port does not end"
                }
            } elseif {$end eq ""} {
                error "eco: chain from $port stops after $length flops at [$net getName]"
            }
        }
        regexp {\[(\d+)\]} $end -> out_index
        if {$out_index ne $index} {
            error "eco: chain from $port ends at $end"
        }
        puts $handle "$chain $port $end $length $first $last"
        incr chain
    }
    close $handle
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
