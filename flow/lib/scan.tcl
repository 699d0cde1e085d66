# Scan: flop swap after the floorplan, chains stitched by location

# Flops of the netlist and the scan flops that replace them
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# Cell area in um2 with every flop counted as its scan flop, macros left out
proc scan_cell_area {} {
    global scan_flops
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[dict exists $scan_flops [$master getName]]} {
            set master [$db findMaster [dict get $scan_flops [$master getName]]]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$area / $micron / $micron}]
}

# Replace every flop by its scan flop under the same name, with the scan
# enable on SCE. SCD stays open until the chains are stitched.
proc scan_swap {enable_port} {
    global scan_flops
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $scan_flops [$master getName]]} {
            continue
        }
        set scan_master [$db findMaster [dict get $scan_flops [$master getName]]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
    return $count
}

# Net on a port, made if the port has none
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block "${name}_net"]
    }
    return [$bterm getNet]
}

# Instance name as the netlist wrote it, without the database's escapes
proc scan_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc scan_location {inst} {
    return [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
}

# Remove the tie cells and buffers that drove a net nobody reads any more
proc scan_drop_unread {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]} {
        return
    }
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        scan_drop_unread $input
    }
}

# Units of the chain order: a synchronizer's first stage goes with the stage
# behind it, so that no chain ends on it.
proc scan_units {flops first_stage_pattern} {
    set units {}
    set taken {}
    foreach flop $flops {
        if {[dict exists $taken [$flop getName]]} {
            continue
        }
        set unit [list $flop]
        if {[string match $first_stage_pattern [scan_name $flop]]} {
            foreach sink [[[$flop findITerm Q] getNet] getITerms] {
                if {[[$sink getMTerm] getName] eq "D" && [lsearch -exact $flops [$sink getInst]] >= 0} {
                    lappend unit [$sink getInst]
                }
            }
        }
        foreach member $unit {
            dict set taken [$member getName] 1
        }
        lappend units $unit
    }
    return $units
}

# Serpentine over a stripe: down its west half, up its east half
proc scan_serpentine {units} {
    set keyed [lmap unit $units { concat [scan_location [lindex $unit 0]] [list $unit] }]
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $keyed $half end]]
    return [lmap item [concat $west $east] { lindex $item 2 }]
}

# Stitch the scan flops into chains, one per scan_in/scan_out pair. Flops
# are taken by clock domain, then west to east, and cut into stripes of
# equal length; each stripe runs as a serpentine, so its ends lie north.
proc scan_stitch {inputs outputs domains first_stage_pattern unchained report} {
    global scan_flops
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_flops]

    # Flops kept off the chains hold their state in shift
    set placed {}
    foreach inst [$block getInsts] {
        foreach pattern $unchained {
            if {[string match $pattern [scan_name $inst]]} {
                [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
                dict set placed [$inst getName] 1
                puts "scan: [scan_name $inst] kept off the chains"
            }
        }
    }
    set kept [dict size $placed]

    set units {}
    foreach domain $domains {
        set flops {}
        foreach cell [all_registers -clock [get_clocks $domain] -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $placed [$inst getName]]} {
                lappend flops $inst
                dict set placed [$inst getName] 1
            }
        }
        set domain_units [scan_units $flops $first_stage_pattern]
        set keyed [lmap unit $domain_units { concat [scan_location [lindex $unit 0]] [list $unit] }]
        foreach item [lsort -integer -index 0 $keyed] {
            lappend units [list $domain [lindex $item 2]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $placed [$inst getName]]} {
            error "scan: [$inst getName] is in none of the clock domains $domains"
        }
    }

    set total [expr {[dict size $placed] - $kept}]
    set count [llength $inputs]
    set chains {}
    set chain {}
    set done 0
    foreach unit $units {
        lappend chain $unit
        incr done [llength [lindex $unit 1]]
        if {$done >= ([llength $chains] + 1) * $total / double($count) && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain

    # Ports in order along the edge, west first
    set ports_by_x {}
    foreach input $inputs output $outputs {
        set pin [lindex [[$block findBTerm $input] getBPins] 0]
        lappend ports_by_x [list [[$pin getBBox] xCenter] $input $output]
    }
    set ports_by_x [lsort -integer -index 0 $ports_by_x]

    set file [open $report w]
    puts $file "chain scan_in scan_out length first last"
    set index 0
    foreach chain $chains ports $ports_by_x {
        lassign $ports x input output
        set order {}
        foreach domain $domains {
            set members {}
            foreach unit $chain {
                if {[lindex $unit 0] eq $domain} {
                    lappend members [lindex $unit 1]
                }
            }
            foreach unit [scan_serpentine $members] {
                lappend order {*}$unit
            }
        }
        set net [scan_port_net $input]
        foreach flop $order {
            [$flop findITerm SCD] connect $net
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$flop getName]_scan"]
            }
            set net [$q getNet]
        }

        # The RTL ties the scan output low; the chain's last flop takes it over
        set bterm [$block findBTerm $output]
        set tied [$bterm getNet]
        if {$tied ne "NULL"} {
            $bterm disconnect
            scan_drop_unread $tied
        }
        $bterm connect $net
        puts $file "$index $input $output [llength $order] [scan_name [lindex $order 0]] [scan_name [lindex $order end]]"
        incr index
    }
    close $file
}
