# Parasitics of a level's routed layout, without or with its metal fill, extracted as its sign-off run extracts

set level $::env(LEVEL)
set out $::env(OUT)

# The layout tool's database is of a newer schema than OpenROAD reads, so
# the layout comes in as DEF
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $level} {
    puts "FAIL the layout is of [$block getName], not $level"
    exit 1
}

# Sign-off's rules, process corner and via resistances
set cuts {}
set handle [open $::env(SETTINGS)]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        rules { set rules [lindex $line 1] }
        model_index { set model_index [lindex $line 1] }
        cut { dict set cuts [lindex $line 1] [lindex $line 2] }
    }
}
close $handle
if {![info exists rules] || ![info exists model_index] || ![dict size $cuts]} {
    puts "FAIL $::env(SETTINGS) lacks the rules, the process corner or the via resistances"
    exit 1
}
set report [open $out.txt w]
puts $report "extraction $level [expr {$::env(SHAPES) eq "" ? "base" : "fill"}]"
dict for {name ohms} $cuts {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        puts "FAIL no cut layer $name in the database"
        exit 1
    }
    $layer setResistance $ohms
    puts $report "cut $name [$layer getResistance]"
}

# Fill as grounded special wires of a net of its own
set added 0
if {$::env(SHAPES) ne ""} {
    set units [$block getDbUnitsPerMicron]
    set fill_net [odb::dbNet_create $block fill_ground]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]
    set layers {}
    set placements {}
    set handle [open $::env(SHAPES)]
    while {[gets $handle line] >= 0} {
        if {[string match "# tile *" $line]} {
            lappend placements [lrange $line 2 end]
            continue
        }
        if {[string match #* $line]} {
            continue
        }
        lassign $line layer_name x1 y1 x2 y2
        if {![dict exists $layers $layer_name]} {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                puts "FAIL no routing layer $layer_name in the database"
                exit 1
            }
            dict set layers $layer_name $layer
        }
        odb::dbSBox_create $fill_wire [dict get $layers $layer_name] [expr {round($x1 * $units)}] \
            [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] [expr {round($y2 * $units)}] FILLWIRE
        incr added
    }
    close $handle

    # The tiles' fill was moved by the GDS's placements, which must be the
    # database's
    foreach placement $placements {
        lassign $placement master orient x y
        set match ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            lassign [$inst getOrigin] inst_x inst_y
            if {[$inst getOrient] eq $orient && round($x * $units) == $inst_x && round($y * $units) == $inst_y} {
                set match [$inst getName]
            }
        }
        if {$match ne ""} {
            puts $report "tile $master $orient $x $y $match"
        }
    }
}
puts $report "shapes $added"

define_process_corner -ext_model_index $model_index X
extract_parasitics -ext_model_file $rules
write_spef $out.spef
puts $report "spef $out.spef"
puts $report "nets [llength [$block getNets]]"
puts $report end
close $report
puts "fill timing extraction $level: $added fill shapes, $out.spef"
